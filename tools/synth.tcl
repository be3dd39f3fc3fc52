# dse synthesis

# Take settings from make
set out_dir $env(SYNTH_DIR)
set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out_dir
set_thread_count $env(SYNTH_THREADS)

# Read slow corner cells, LVT first for its units
puts "synth: reading SS libraries"
foreach flavour {LVT SLVT} {
    foreach name {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[format $name $flavour]
    }
}

# Read line buffer macro last
# Its Liberty is in ns and pF, and the first library read sets the units.
read_liberty $lib_dir/fakeram_256x64.lib

# Read layout views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# Bar cells the layout avoids
# The kit's own flow bars the fractional drive cells for their poor pin access.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Bar flops without a scan twin
# Map flops to LVT DFFHQN alone, because the layout swaps each flop for its
# SDFH twin after the floorplan and DFFHQx4 has none.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}
set_dont_use {DFFHQN*_ASAP7_75t_SL}

# Tie constants to LVT cells
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register
# Registers stay unjoined and in their own polarity for the RTL check of
# sign-off, which pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name the resets
set_reset_inputs {rst_n cfg_rst_n}

# Gate register enables
# The release 1.0 power record found 3,641 flops outside every gate drawing
# 4.8 mW, 2,048 of them in the line buffer's address queue, of which one entry
# loads a beat. The gates added here come with their test enable tied low,
# and the floorplan stage joins it to scan_en. Enables of fewer than eight
# bits keep their multiplexers: with gates on them, the first layout clocked
# small control branches 54 ps ahead of the port reference and lost 23 ps of
# setup on the snoop paths.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

# Read RTL
puts "synth: reading [llength $env(SYNTH_RTL)] RTL files"
read_rtl -top dse {*}$env(SYNTH_RTL)
link_design dse

# Keep clock gates
# A gate whose enable is constant would otherwise be removed.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: keeping [llength $gates] clock gates"
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

# Keep the re-encoders whole
# Their symbol products then stay as nets that the RTL also names. Rebuilt
# and shared across check bits, the 59- to 76-input parity trees of the check
# bits left the sign-off RTL check no common inner nodes, and its proof
# stopped undecided on all 128 check bits; kept whole, 27 stayed undecided
# on the synthesized netlist (runs/equivalence_points.rst).
set_dont_touch [get_cells u_datapath.g_lane*.u_reencode]

# Count the on-chip variation derate
# The constraints lengthen late cell and wire delays by 5%, which the layout
# estimate of synthesis leaves out unless it is named here. At 833 ps the
# syndrome sums of the decode lanes, mapped to chains of full adders by the
# estimate without it, missed by 40 ps at placement (runs/speed_1200.rst).
set_layout_estimate -figures {derate 0.05}

# Read functional constraints
# make names the grade's file, which reads the common one from its own folder.
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Synthesize
puts "synth: building with $env(SYNTH_THREADS) threads"
synthesize -stages $out_dir/stages

# Write netlist and register record
write_netlist $out_dir/dse.v
write_register_record $out_dir/registers.tsv

# Write reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt

# Count cells by flavour
set total 0
set slvt 0
set lvt 0
set macros 0
set flops 0
set clock_gates 0
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    set area [expr {$area + [get_property $cell area]}]
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    } elseif {[string match *_ASAP7_75t_L $master]} {
        incr lvt
    } else {
        incr macros
    }
    if {[string match DFF* $master]} {
        incr flops
    }
    if {[string match ICG* $master]} {
        incr clock_gates
    }
}
set share [expr {$total > 0 ? 100.0 * $slvt / $total : 0.0}]
set summary [open $out_dir/summary.txt w]
puts $summary "cells $total"
puts $summary "area_um2 [format %.1f $area]"
puts $summary "flops $flops"
puts $summary "macros $macros"
puts $summary "clock_gates $clock_gates"
puts $summary "lvt $lvt"
puts $summary "slvt $slvt"
puts $summary "slvt_pct [format %.1f $share]"
puts $summary "unrepaired_wns_ps [format %.1f [worst_slack -max]]"
close $summary

# Print summary
puts "synth: $total cells, [format %.1f $area] um2, $flops flops, $clock_gates clock gates, $macros macros"
puts "synth: LVT $lvt, SLVT $slvt ([format %.1f $share]% of instances)"
puts "synth: worst setup slack [format %.1f [worst_slack -max]] ps, by fan-out wires before repair"
