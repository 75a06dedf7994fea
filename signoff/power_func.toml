include = ["signoff/knysna_bin.toml", "signoff/power_func.limits.toml", "signoff/power_sources.toml"]

# The drop in function: the main configuration's workload window, the sustained small-triangle workload,
# with the bumps as sources.
