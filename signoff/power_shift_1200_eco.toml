include = ["signoff/knysna_bin_1200_eco.toml", "signoff/power_shift.limits.toml", "signoff/power_sources.toml"]

# The testbench's shift run fills every chain with random data at 400 MHz, then shifts one more chain
# length; the window is that second part alone.
[power]
workload = "test=shift"
from_ns = "shift_window_start_ns"
to_ns = "shift_window_end_ns"
