include = ["signoff/knysna_bin_1200.toml", "signoff/power_func.limits.toml", "signoff/power_sources.toml"]

# The drop in function at 1.2 GHz: the grade's main configuration's workload window, the sustained
# small-triangle workload with gclk at 833 ps, with the bumps as sources.
