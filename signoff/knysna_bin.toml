include = ["signoff/knysna_bin.grade.toml"]

# POWER
# Cell power is judged over the sustained small-triangle workload alone, as the drop check's variant takes
# it: the window leaves out reset, set-up and the drain at the end of the run.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
