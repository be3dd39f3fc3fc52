# Global placement for dse

source flow/setup.tcl
source flow/scan.tcl

set floorplan [stage_input FLOORPLAN_DB $build_root/floorplan/$design.odb]
set constraints [stage_input DSE_SDC constraints/dse_func.sdc]
set out_dir [stage_input STAGE_DIR $build_root/place]
file mkdir $out_dir
set_thread_count $place_threads

# Read floorplan
read_views $corner_slow
read_db $floorplan
set_dont_use $dont_use_cells
read_constraints $constraints
set_parasitics
set_routing_layers -signal ${signal_layer_bottom}-${signal_layer_top} -clock ${clock_layer_bottom}-${signal_layer_top}
set block [ord::get_db_block]

# Place cells
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

# Stitch scan chains
stitch_scan_chains $block

# Place spare cells
source flow/spares.tcl
place_spare_cells $block $spare_pitch $spare_halo $spare_mix $spare_tie_master clk

# Buffer ports and repair drive
# Every port that switches gets a cell of its own, and the drive repair
# follows the placed wire lengths.
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize
detailed_placement
check_placement -verbose

# Join new cells to the supplies
global_connect
check_supply_pins place
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Check constraints on the placed netlist
estimate_parasitics -placement
check_constraints place

# Report timing at the slow corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/hold.rpt
report_tns > $out_dir/tns.rpt
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set total_slack [total_negative_slack -max]
puts [format "place: worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" \
    $setup_slack $total_slack $hold_slack]
if {$setup_slack < $setup_target_ps} {
    puts [format "place: setup slack misses the %d ps target" $setup_target_ps]
}

# Report utilization over the L
set dbu [$block getDbUnitsPerMicron]
set core_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set core_area [expr {$core_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
set macro_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
report_design_area
puts [format "place: %d cells, %.0f um2 of cells, %.0f um2 of macros, SLVT %.1f%%" \
    $cells $cell_area $macro_area [expr {100.0 * $slvt / $cells}]]

# Save the placed design
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
write_sdc $out_dir/$design.sdc
puts "place: saved $out_dir/$design.def"

# Estimate congestion
# Routing here only gauges the placement; its wires are not kept.
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt -verbose
puts "place: congestion report in $out_dir/congestion.rpt"
