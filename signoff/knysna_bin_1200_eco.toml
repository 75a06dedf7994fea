include = ["signoff/knysna_bin_1200.limits.toml", "signoff/knysna_bin.common.toml", "signoff/knysna_bin_eco.common.toml"]
design = "eco/design_1200.json"
# The timing audit reads every port in each mode of the routed design and ran for over 50 minutes in
# the first two whole runs, so every time-out is stretched.
patience = 4

# MODES
# Shift keeps its constraints, since no figure of shift changes with the grade.
[[mode]]
name = "func"
sdc = ["constraints/func_1200.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
