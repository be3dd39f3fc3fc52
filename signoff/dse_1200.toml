# dse at 1.2 GHz: release 2.0's layout against the grade's limits
# The bench takes its period from the first clock of design_1200.json, 833 ps.
include = ["signoff/dse_1200.limits.toml", "signoff/dse_power.toml", "signoff/dse_block.toml", "signoff/dse_files.toml"]
design = "design_1200.json"

[[mode]]
name = "func"
sdc = ["constraints/dse_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dse_shift.sdc"]
