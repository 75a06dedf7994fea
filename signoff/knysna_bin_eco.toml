include = ["signoff/knysna_bin.limits.toml", "signoff/knysna_bin.common.toml", "signoff/knysna_bin_eco.common.toml"]
design = "eco/design.json"
# The timing audit reads every port in each mode of the routed design and ran for over 50 minutes in
# the first two whole runs, so every time-out is stretched.
patience = 4

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
