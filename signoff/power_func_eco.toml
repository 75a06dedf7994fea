include = ["signoff/knysna_bin_eco.toml", "signoff/power_func.limits.toml", "signoff/power_sources.toml"]

# The sustained small-triangle workload of the testbench gives the activity.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
