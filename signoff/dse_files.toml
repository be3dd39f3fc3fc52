# Layout files of release 2.0's L
# The L is one full-layer layout, built with the 1.2 GHz grade's constraints
# and judged at both grades.
[files]
synth = "build/dse/synth/dse.v"
def = "build/dse/final/dse.def"
gds = "build/dse/final/dse.gds"
