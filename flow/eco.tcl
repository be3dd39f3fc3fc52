# Timing repair on the routed design for dse

source flow/setup.tcl
source flow/config_layout.tcl
source flow/clock_branches.tcl

set start_time [clock seconds]
set routed [stage_input ROUTE_DB $build_root/route/$design.odb]
set constraints [stage_input DSE_SDC constraints/dse_func.sdc]
set out_dir [stage_input STAGE_DIR $build_root/eco]
file mkdir $out_dir

# Take a trial hold pad
# ECO_HOLD_MARGIN (ps) replaces the settings' pad, for a trial run into a
# folder of its own that measures what the pad costs.
set eco_hold_margin [stage_input ECO_HOLD_MARGIN $eco_hold_margin]
puts "eco: hold pad $eco_hold_margin ps"

set_thread_count $layout_threads

# Read routed design
read_layout_views
read_db $routed
set_dont_use $dont_use_cells
protect_port_nets
set ::clock_tree_built 1
read_constraints $constraints
set_layout_parasitics
set_routing_layers -signal ${signal_layer_bottom}-${signal_layer_top} -clock $clock_layers
set block [ord::get_db_block]

# Time the extracted wires
extract_for_timing $out_dir $constraints
report_checks -path_delay max -scenes $corner_slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    > $out_dir/setup_before.rpt
report_checks -path_delay min -scenes $corner_fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    > $out_dir/hold_before.rpt

# Find the misses
# Setup counts at the slow corner, hold at both. Nothing else is changed.
set setup_before [worst_slack -max -scene $corner_slow]
set hold_before [tcl::mathfunc::min [worst_slack -min -scene $corner_fast] [worst_slack -min -scene $corner_slow]]
puts [format "eco: before repair, setup %.1f ps at %s, hold %.1f ps" $setup_before $corner_slow $hold_before]
set setup_miss [expr {$setup_before < $eco_setup_margin}]
set hold_miss [expr {$hold_before < $eco_hold_margin}]

# List the snoop registers that still miss
# Each gets one buffer on its clock pin, or two if it misses by more than
# eco_late_split ps, where the paths it launches keep eco_late_room ps beyond
# eco_late_delay ps a buffer, and where the buffers leave the register
# eco_late_skew_margin ps inside the port register skew bar.
set core_mean [mean_clock_arrival clk $corner_slow]
set port_skew_bar [expr {$port_skew_share * [get_property [get_clocks clk] period]}]
set late_pins {}
set weaker_drivers [dict create]
foreach path [find_timing_paths -from [get_ports $late_branch_ports] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set register [[get_property $path endpoint] instance]
    set clock_pin [get_pins -quiet -of_objects $register -filter "name == CLK"]
    if {[llength $clock_pin] != 1} {
        continue
    }
    set levels [expr {-[get_property $path slack] > $eco_late_split ? 2 : 1}]
    set lateness [expr {[mean_pin_arrival $clock_pin clk $corner_slow] - $core_mean}]
    set skew_levels [expr {int(floor(($port_skew_bar - $eco_late_skew_margin - $lateness) / $eco_late_delay))}]
    set levels [expr {min($levels, $skew_levels)}]
    set launched [find_timing_paths -from $register -path_delay max]
    set room [expr {[llength $launched] ? [get_property [lindex $launched 0] slack] : 1e9}]
    if {$levels > 0 && $room > $levels * $eco_late_delay + $eco_late_room} {
        lappend late_pins [list $clock_pin $levels]
    } elseif {$skew_levels <= 0} {
        set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
        dict set weaker_drivers [get_full_name [$driver instance]] [$driver instance]
    }
}
puts "eco: [llength $late_pins] snoop registers to clock later, [dict size $weaker_drivers] late buffers to weaken"

# Take the latest that the bar allows for a late buffer
# Every register behind the buffer must stay eco_late_skew_margin ps inside
# the bar, and the paths they launch keep eco_late_room ps. Returns the
# master kept, the buffer's own where no weaker one serves.
proc weaken_late_buffer {buffer} {
    global eco_late_weaker eco_late_skew_margin_weaker eco_late_room port_skew_bar core_mean corner_slow
    set own [get_property $buffer ref_name]
    if {![string match *_late* [get_full_name $buffer]]} {
        return $own
    }
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    foreach master $eco_late_weaker {
        replace_cell $buffer $master
        set latest [tcl::mathfunc::max {*}[pin_arrivals $loads clk $corner_slow]]
        set room 1e9
        foreach load $loads {
            set launched [find_timing_paths -from [$load instance] -path_delay max]
            if {[llength $launched]} {
                set room [expr {min($room, [get_property [lindex $launched 0] slack])}]
            }
        }
        if {$latest - $core_mean <= $port_skew_bar - $eco_late_skew_margin_weaker && $room >= $eco_late_room} {
            return $master
        }
    }
    replace_cell $buffer $own
    return $own
}

# Repair and route again
# Setup repair keeps the logic, its pins and its buffers (the port buffers
# among them: one removed at cmd_ready failed the sign-off port check), hold
# repair pads the misses alone, and only the nets they touch are routed again.
set changed 0
if {$setup_miss || $hold_miss} {
    set cells_before [llength [$block getInsts]]
    global_route -start_incremental
    set late_index 0
    foreach entry $late_pins {
        lassign $entry clock_pin levels
        for {set level 0} {$level < $levels} {incr level} {
            insert_buffer -buffer_cell $late_branch_buffer -load_pins $clock_pin \
                -buffer_name eco_late_$late_index -net_name eco_late_net_$late_index
            incr late_index
        }
    }
    dict for {name buffer} $weaker_drivers {
        puts "eco: late buffer $name takes [weaken_late_buffer $buffer]"
    }
    if {$setup_miss} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    }
    if {$hold_miss} {
        repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_limit {*}$hold_repair_options
    }
    detailed_placement
    check_placement -verbose
    global_connect
    check_supply_pins eco
    global_route -end_incremental
    detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $detail_route_iterations \
        -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1
    set changed [expr {[llength [$block getInsts]] - $cells_before}]
    puts "eco: repair added $changed cells, routed again"
} else {
    puts "eco: no setup or hold miss, the routed design passes on unchanged"
    drt::check_drc -output_file $out_dir/drc.rpt
}
set report [open $out_dir/drc.rpt]
set drc_count [llength [regexp -all -inline -line {^\s*violation type} [read $report]]]
close $report
set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]

# Save the repaired design
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
write_sdc $out_dir/$design.sdc
puts "eco: saved $out_dir/$design.odb"

# Report the stage
extract_for_timing $out_dir $constraints
report_stage eco $out_dir $block $start_time [list setup_before_ps [format %.1f $setup_before] \
    hold_before_ps [format %.1f $hold_before] cells_added $changed drc $drc_count antenna $antenna_nets]
