# Setup misses of a placed or routed layout for dse, by path class

source flow/setup.tcl

set layout [stage_input LAYOUT_DB $build_root/place/$design.odb]
set constraints [stage_input DSE_SDC constraints/dse_1200_func.sdc]
set out_dir [stage_input STAGE_DIR $build_root/path_classes]
file mkdir $out_dir
set_thread_count 4

# Time the layout
# A placed layout is timed as the placement stage does: ideal clocks, the
# slow corner, and wires estimated from the placement. With CLASS_SPEF set,
# a routed layout is timed with those parasitics at the slow corner and the
# built clock tree, the port delays counted from its mean arrival, as the
# sign-off command times it.
set spef [stage_input CLASS_SPEF ""]
read_views $corner_slow
read_db $layout
if {$spef eq ""} {
    read_constraints $constraints
    set_parasitics
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_spef $spef
    read_constraints $constraints
}

# Name the class of a path
# The classes follow the timing budget of the plan: ports first by their
# group, then the unit that holds the endpoint, then the startpoint's.
proc path_class {start end end_clock} {
    if {$end_clock eq "cfg_clk" || [string match cfg_* $start] || [string match cfg_* $end]} {
        return cfg
    }
    if {[string match snp_* $start]} {
        return snoop
    }
    if {[string match rr_* $start]} {
        return read_return
    }
    if {[string match wd_* $start] || [string match wd_* $end]} {
        return write_data
    }
    if {[string match cmd_* $start] || [string match cmd_* $end] || $start eq "rst_n"} {
        return command
    }
    foreach name [list $end $start] {
        if {[string match *u_macro* $name]} {
            return line_buffer_macro
        }
    }
    foreach {pattern class} {*u_reencode* reencoder *u_decode* decode_lane *u_line_buffer* line_buffer
                             *u_ingress* ingress *u_sequencer* sequencer *u_control* control} {
        if {[string match $pattern $end]} {
            return $class
        }
    }
    return other
}

proc pin_or_port {name} {
    set port [get_ports -quiet $name]
    if {[llength $port] > 0} {
        return $port
    }
    return [get_pins $name]
}

# Collect the worst path of each endpoint within the window
# Endpoints with less than CLASS_WINDOW_PS of slack (100 by default) are
# read, so that a class that meets still shows its worst slack. Only those
# that fail count as failing endpoints and into the TNS.
set window [stage_input CLASS_WINDOW_PS 100]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $window]
set classes [dict create]
set worst [dict create]
set total 0
set listing [open $out_dir/endpoints.txt w]
foreach path $paths {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set end_clock [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    set class [path_class $start $end $end_clock]
    set failing [expr {$slack < 0}]
    dict update classes $class entry {
        if {![info exists entry]} {
            set entry [list 0 0.0 $slack]
        }
        lassign $entry count tns wns
        set entry [list [expr {$count + $failing}] [expr {$tns + ($failing ? $slack : 0.0)}] [expr {min($wns, $slack)}]]
    }
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $start $end]
    }
    if {$failing} {
        puts $listing [format "%-18s %8.1f  %s -> %s" $class $slack $start $end]
        incr total
    }
}
close $listing

# Write the table and each class's worst path
# Classes with no endpoint within the window are not listed.
set table [open $out_dir/classes.rst w]
puts $table [format "%-18s %9s %10s %9s  %s" Class Failing "TNS (ps)" "WNS (ps)" "Worst path"]
set order [lsort -command {apply {{a b} {
    upvar classes classes
    expr {[lindex [dict get $classes $a] 2] < [lindex [dict get $classes $b] 2] ? -1 : 1}
}}} [dict keys $classes]]
foreach class $order {
    lassign [dict get $classes $class] count tns wns
    lassign [dict get $worst $class] slack start end
    puts $table [format "%-18s %9d %10.1f %9.1f  %s -> %s" $class $count $tns $wns $start $end]
    puts [format "path_classes: %s %d failing endpoints, TNS %.1f ps, WNS %.1f ps" $class $count $tns $wns]
}
close $table
set report [open $out_dir/worst_by_class.rpt w]
foreach class $order {
    lassign [dict get $worst $class] slack start end
    puts $report "=== $class"
    with_output_to_variable text {
        report_checks -path_delay max -from [pin_or_port $start] -to [pin_or_port $end] -fields {fanout} -digits 1
    }
    puts $report $text
}
close $report

# Write the worst setup slack into each decode lane stage
# A stage is named by the registers that it loads, stageN_* in every lane.
set stages [dict create]
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {![regexp {u_decode\.(stage[0-9]+)_} $name -> stage]} {
        continue
    }
    set slack [get_property $pin slack_max]
    if {![dict exists $stages $stage] || $slack < [dict get $stages $stage]} {
        dict set stages $stage $slack
    }
}
set handle [open $out_dir/decode_stages.rst w]
foreach stage [lsort -dictionary [dict keys $stages]] {
    puts $handle [format "%-8s %8.1f" $stage [dict get $stages $stage]]
    puts [format "path_classes: decode %s worst setup slack %.1f ps" $stage [dict get $stages $stage]]
}
close $handle
puts [format "path_classes: %d failing endpoints, worst setup slack %.1f ps" $total [worst_slack -max]]

# Write the worst setup slack into and out of the macros
# Paths into a macro end at its address, data and enable pins; paths out of
# it start at its read data. Both are read whatever the window, so that the
# line buffer's macro class shows its margin when it meets by more.
set macro_inputs {}
set macro_outputs {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] ni $macro_masters} {
        continue
    }
    foreach pin [get_pins -of_objects $inst] {
        set direction [get_property $pin direction]
        if {$direction eq "input" && [get_property $pin is_clock] == 0} {
            lappend macro_inputs $pin
        } elseif {$direction eq "output"} {
            lappend macro_outputs $pin
        }
    }
}
if {![llength $macro_inputs] || ![llength $macro_outputs]} {
    error "path_classes: no macro pins of $macro_masters found"
}
set into [find_timing_paths -path_delay max -to $macro_inputs -group_path_count 1]
set out_of [find_timing_paths -path_delay max -through $macro_outputs -group_path_count 1]
if {![llength $into] || ![llength $out_of]} {
    error "path_classes: no timed path into or out of the macros"
}
set handle [open $out_dir/macro_paths.rst w]
foreach {label path} [list into [lindex $into 0] out_of [lindex $out_of 0]] {
    set line [format "line_buffer_macro %s worst setup slack %.1f ps, %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $handle $line
    puts "path_classes: $line"
}
close $handle
