# Settings of dse_rect, the rectangular derivative of dse
# Read over flow/config.tcl when DSE_PRODUCT is dse_rect. The RTL, the
# netlist and the 1.2 GHz grade's constraints are release 2.0's; only the
# outline, the macro row, the pins and the placement guide are the
# derivative's own.

# Outline
# The L's area at 2:1 on the site grid: 4,712 sites by 471 rows, a die of
# 254.448 x 127.17 um (32,358.2 um2). Inside the 1.08 um margin the core is
# 4,672 sites by 463 rows (31,538 um2). The utilization ceiling is the L's.
set outline_shape rect
set die_sites 4712
set die_rows 471

# Macro row
# The ten macros stand in one row along the top edge of the core, in five
# mirrored pairs (MY, channel, R0) whose pin edges share a 12 um channel.
# Pair p holds macros 2p and 2p+1, and macro k lies above devices 2k and
# 2k+1. Each channel is centred where the pins of its pair's inner devices
# meet on the bottom edge, at the step that the pins take there:
#   pair 0  devices 1 and 2     24.2 um, moved to 23.8 so that the pair
#                               starts at the core edge
#   pair 1  devices 5 and 6     68.3 um, moved to 69.3 so that it clears
#                               pair 0 by the macros' 0.074 um M4 spacing
#   pair 2  devices 9 and 10   121.9 um, the middle of the spare lane and
#                               the clocks between them
#   pair 3  devices 13 and 14  179.7 um
#   pair 4  devices 17 and 18  228.2 um
# That leaves the 25 um that the row does not take as gaps of about 7, 12,
# 3 and 2.5 um between pairs and at the right edge, where the M5 to M7
# straps and the routes to the channels run.
set macro_channel_centres {23.8 69.3 121.9 179.7 228.2}

# The row stands 0.096 um below the core's top edge, two steps of the 48 nm
# grid, at y 83.952 um. Flush with the edge (84.048 um), the halo's lower edge
# lies 0.078 um above the rail at 82.89 um, and the core's M5 straps, which
# stop 0.072 um short of the halo, then leave that rail's vias no room
# (70 failed M2 to M5 vias on the first floorplan). Lowered, the rail lies
# under the halo and the rail below it is 0.25 um clear.
set macro_row_drop 0.096

# Pins
# The bottom edge keeps the L's order. The command and snoop pins move to the
# right edge, below the macro row and level with the sequencer; the left edge
# keeps the configuration, reset and scan pins.
set pin_sides {
    {clk|cfg_clk}  bottom
    {rr_.*}        bottom
    {wd_.*}        bottom
    {cmd_.*}       right
    {snp_.*}       right
    {cfg_.*}       left
    {rst_n}        left
    {scan_.*}      left
}
# The 80 command and snoop pins spread over 40 um of the right edge, centred
# on the band under the macro row's halo, so that each pin on one layer has
# 1 um of edge and the sequencer's column of logic faces them.
set right_pins_centre 41.0
set right_pins_span 40.0
# The configuration pins are centred on the band as well.
set config_pins_centre 41.0

# Bump rows
# The bumps keep release 2.0's rows and columns (25 um pitch from the same
# origin). Footprints are clipped to the rectangle, so the row at 124.8 um
# feeds the straps over the macro row's upper half.
set bump_clip 1
set bump_origin {12.5 24.8}

# Routed hold pad
# On release 2.0 the routed repair's final reading stood 1.1 ps above
# sign-off's worst hold at FF, more than the 0.9 ps that set the L's 2 ps pad,
# so sign-off kept 1.2 ps and the hand-off views 0.0 ps. The derivative's pad
# covers the measured 1.1 ps, the 1 ps that the repair's own wires take, and
# 1 ps so that the views keep hold at FF: 3 ps in all.
set eco_hold_margin 3
