include = ["signoff/knysna_bin.grade.toml"]

# POWER
# Cell power is judged over the sustained small-triangle workload alone, as the drop check's variant takes
# it: the window leaves out reset, set-up and the drain at the end of the run.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Cell power at most 85% of release 2.2's, 14.898 mW with these settings (runs/power-01.rst).
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 12.663
