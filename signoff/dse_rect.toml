# dse_rect: the rectangular derivative at 1.2 GHz
# Release 2.0's RTL, bench and 1.2 GHz constraints in a 254.448 x 127.17 um
# rectangle with its own layout in build/dse_rect. The macros, scan, allowed
# structures and planted faults are the L's (signoff/dse_block.toml); the
# layout files are the derivative's own.
include = ["signoff/dse_rect.limits.toml", "signoff/dse_rect_power.toml", "signoff/dse_block.toml"]
design = "design_1200.json"

[files]
synth = "build/dse/synth/dse.v"
def = "build/dse_rect/final/dse.def"
gds = "build/dse_rect/final/dse.gds"

[[mode]]
name = "func"
sdc = ["constraints/dse_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dse_shift.sdc"]
