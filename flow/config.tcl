# Flow settings for dse

# Design
set design dse
set netlist_default build/dse/synth/dse.v
set build_root build/dse

# Technology
set platform_name asap7
set site asap7sc7p5t
set vt_main L
set vt_fast SL
set corner_slow SS
set macro_masters {fakeram_256x64}
set tap_master TAPCELL_ASAP7_75t_L
set tie_masters {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
set slvt_share_max 0.25

# Cells kept out of repair
# Fractional drive cells have poor pin access, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}

# Outline
# Release 2.0's product is the L. A derivative's settings file names its own
# shape (flow/product_dse_rect.tcl).
set outline_shape L

# The outline is frozen with the RTL at 293.76 x 146.88 um, sized then for
# 52% utilization. A smaller netlist keeps it and fills less of the L.
set outline_height 146.88
set utilization 0.52
set utilization_growth 0.04
set outline_aspect 2.0
set core_margin 1.08

# Macro rows
set macro_orientations {R0 MY}
set channel_width 12.0

set channel_tolerance 0.5
set right_row_offset 15.0
set left_row_offset 0.0
set left_row_pattern {MY channel R0 MY channel R0 MY channel}
set right_row_pattern {channel R0 MY channel R0 MY channel R0}
set macro_halo 1.08

# Space and grid for macro origins
# Back-to-back macros need 0.074 um between their M4 blockages. Adding
# 0.024 um before the site snap gives that, and origins on the 48 nm grid put
# the macro pins on the M4 tracks.
set macro_gap 0.024
set macro_grid 0.048
set tap_distance 25

# Pins
# Each interface is held to one side. The first pattern that matches a port
# name decides, so the clocks come ahead of the configuration port.
set pin_sides {
    {clk|cfg_clk}  bottom
    {rr_.*}        bottom
    {wd_.*}        bottom
    {cmd_.*}       notch
    {snp_.*}       notch
    {cfg_.*}       left
    {rst_n}        left
    {scan_.*}      left
}
set horizontal_edge_layers {M3 M5 M7}
set vertical_edge_layers {M4 M6}
set side_pin_pitch 0.192
# Pins take their layer's minimum width. Pins on edges that face inward
# from the top or right stand back from the edge, because the router treats
# the area outside the L as a blockage.
set notch_pin_setback 0.096
set pin_depth 0.288
set clock_pin_gap 2.0

# Power grid
# Each set of straps holds one VDD and one VSS strap. The M5 straps feed the
# rails every 2.7 um, because under the syndrome trees most of the drop lies
# in the rails and their via stacks.
set rail_layers {M1 M2}
set strap_layers {M5 M6 M7}
set mesh_layers {M8 M9}
set rail_width 0.018
set rail_strap_pitch 2.7
set rail_strap_width 0.216
set strap_pitch 5.4
set mesh_pitch 6.0
set mesh_width 2.0
set mesh_spacing 1.0
set bump_pitch 25.0
set bump_size 16.0
set macro_power_w 0.003
set ir_drop_limit 0.02
set supply_voltage 0.63

# Mesh resistance
# The kit gives M8 and M9 no resistance. They take M7's 0.401 ohm a square,
# as the sign-off drop analysis does.
set mesh_sheet_resistance 0.401

# Routing
set signal_layer_bottom M2
set signal_layer_top M7
set clock_layer_bottom M4

# Scan
set scan_chain_count 16
set scan_chain_clocks {clk clk clk clk clk clk clk clk clk clk clk clk clk clk clk cfg_clk}
set scan_enable_port scan_en

# Spare cells
# One cluster on each point of an 18 um grid over both arms of the L, about
# 1% of the logic cells in all. Each holds the gates that a metal-only fix
# most often needs and a scan flop, all in the main flavour.
set spare_pitch 18.0
set spare_halo 3.0
set spare_mix {NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 INVx1_ASAP7_75t_L 2 AO22x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 1}
set spare_tie_master TIELOx1_ASAP7_75t_L
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Placement
set place_density 0.62
set place_threads 8
set setup_target_ps -47
