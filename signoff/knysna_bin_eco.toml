include = ["signoff/knysna_bin.limits.toml", "signoff/knysna_bin.common.toml"]
design = "eco/design.json"
# The timing audit reads every port in each mode of the routed design and ran for over 50 minutes in
# the first two whole runs, so every time-out is stretched.
patience = 4

[files]
synth = "build/eco/synth/knysna_bin.v"
def = "build/eco/pd/8_final.def"
gds = "build/eco/pd/8_final.gds"

# RELEASE 1.0
[frozen]
start = "build/eco/pd/0_base.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "the shift-phase change is a functional ECO on release 1.0's routed database"
# The ring's four flops, the four NOR2 gates that decoded it and the NAND2 that loaded it make way for the
# two-bit count. The leaf buffer clkbuf_leaf_2_tclk clocked ring bits 1 and 2 alone.
except = [
  "u_shift_phase.ring*", "_057835_", "_057839_", "_057852_", "_057856_", "_080478_",
  "u_shift_phase.phase*", "clkbuf_leaf_2_tclk"
]

# ECO TARGETS
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 30

# PLANTED FAULTS
# Each patches the ECO's copy of the RTL in build/eco/src, which make eco-src builds beforehand.
[[fault]]
patch = "eco/faults/phase_bit0_stuck.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/phase_bit1_stuck.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/phase_not_cleared.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/shift_enable0_stuck.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/shift_enable2_stuck.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/test_enable_stuck.patch"
fails = "bench"

# The bench sees no output register in groups 1 and 3, so the project's shift group check on the RTL
# catches these two.
[[fault]]
patch = "eco/faults/shift_enable1_stuck.patch"
command = "make check-shift-groups CHECK_DIR=build/eco/fault-checks"
says = "FAIL shift_groups: build/eco/src/rtl"

[[fault]]
patch = "eco/faults/shift_enable3_stuck.patch"
command = "make check-shift-groups CHECK_DIR=build/eco/fault-checks"
says = "FAIL shift_groups: build/eco/src/rtl"
