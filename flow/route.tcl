# Routing for dse

source flow/setup.tcl
source flow/config_layout.tcl

set start_time [clock seconds]
set clocked [stage_input CTS_DB $build_root/cts/$design.odb]
set constraints [stage_input DSE_SDC constraints/dse_func.sdc]
set out_dir [stage_input STAGE_DIR $build_root/route]
set overflow_limit [stage_input ROUTE_OVERFLOW_LIMIT $route_overflow_limit]
file mkdir $out_dir $out_dir/global
set_thread_count $layout_threads

# Read clocked design
read_layout_views
read_db $clocked
set_dont_use $dont_use_cells
protect_port_nets
set ::clock_tree_built 1
read_constraints $constraints
set_layout_parasitics
set_routing_layers -signal ${signal_layer_bottom}-${signal_layer_top} -clock $clock_layers
set block [ord::get_db_block]

# Read the overflow of a global route
proc route_overflow {messages} {
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $messages -> horizontal vertical total]} {
        error "route: no congestion table in the global route log"
    }
    return $total
}

# Route globally
utl::teeStringBegin
global_route -congestion_report_file $out_dir/global/congestion.rpt -verbose
set overflow [route_overflow [utl::teeStringEnd]]
puts "route: global route overflow $overflow"
if {$overflow > $overflow_limit} {
    error "route: global route left $overflow overflow, over the limit of $overflow_limit"
}

# Repair on global routes
# The repairs run inside an incremental session, so only the nets they
# touch are routed again.
global_route -start_incremental
estimate_parasitics -global_routing
reread_constraints $constraints
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_limit {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_connect
check_supply_pins route

# Route the repaired nets again
# Without -allow_congestion the incremental route stops with an error where
# it leaves overflow.
global_route -end_incremental -congestion_report_file $out_dir/global/congestion_repaired.rpt
estimate_parasitics -global_routing

# Judge the global route
# Timing and congestion are read here, before the long detailed route.
report_stage global_route $out_dir/global $block $start_time [list overflow $overflow]

# Repair antennas
# The check returns the count of nets over the rules. A repair by metal
# bridges needs no diode cell.
set antenna_nets [check_antennas -report_file $out_dir/antenna_global.rpt]
puts "route: $antenna_nets antenna violations on global routes"
if {$antenna_nets > 0} {
    repair_antennas -jumper_only -ratio_margin $antenna_margin
}

# Route in detail
set detail_start [clock seconds]
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $detail_route_iterations \
    -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1
set report [open $out_dir/drc.rpt]
set drc_count [llength [regexp -all -inline -line {^\s*violation type} [read $report]]]
close $report
puts "route: $drc_count violations left by detailed routing in [expr {([clock seconds] - $detail_start) / 60.0}] minutes"

# Check antennas on the routed wires
set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]
puts "route: $antenna_nets antenna violations after detailed routing"

# Save the routed design
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
write_sdc $out_dir/$design.sdc
puts "route: saved $out_dir/$design.odb"

# Time the extracted wires
extract_for_timing $out_dir $constraints
report_stage route $out_dir $block $start_time [list overflow $overflow drc $drc_count antenna $antenna_nets]
