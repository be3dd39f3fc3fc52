# dse at 1.0625 GHz: release 2.0's layout against the grade's limits
include = ["signoff/dse.limits.toml", "signoff/dse_power.toml", "signoff/dse_block.toml", "signoff/dse_files.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/dse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dse_shift.sdc"]
