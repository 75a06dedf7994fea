# Both grades of release 2.2 are signed off on the one ECO layout.
[files]
synth = "build/eco/synth/knysna_bin.v"
def = "build/eco/pd/8_final.def"
gds = "build/eco/pd/8_final.gds"

# RELEASE 2.1
[frozen]
start = "build/eco/pd/0_base.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the saturation flag is a metal-only change on release 2.1's routed layout"
# The flag's spare clock gate joins the gclk tree at clknet_leaf_92__019212_ and clocks the spare flop,
# which becomes a sink of the tree. Both cells stay where they were placed.
except = ["spare_10_02_icg", "spare_10_02_flop"]

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 37

# PLANTED FAULTS
# Each patches the ECO's copy of the RTL in build/eco/src, which make eco-src builds beforehand.
[[fault]]
patch = "eco/faults/start_pass_keeps_flag.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/write_clear_ignored.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/clear_beats_set.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/set_one_batch_early.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/set_by_descriptor.patch"
fails = "bench"
