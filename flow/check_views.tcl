# Read-back check of the hand-off views

source flow/setup.tcl
source flow/views_ports.tcl

set views_dir [stage_input VIEWS_DIR $build_root/views]
set session [stage_input CHECK_SESSION layout]
set work_dir [stage_input CHECK_DIR $views_dir/check]/$session
file mkdir $work_dir
set_thread_count [stage_input CHECK_THREADS 4]
set failures 0

# Record a failed item
proc fail {item message} {
    global failures
    puts "check_views: FAIL $item: $message"
    incr failures
}

# Read a view and catch its messages
# A warning or error while reading a view counts as a failure of that view.
proc read_view {item command} {
    utl::teeStringBegin
    set status [catch {uplevel #0 $command} problem]
    set messages [utl::teeStringEnd]
    if {$status} {
        fail $item "could not be read: $problem"
        return 0
    }
    set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $messages]
    if {[llength $warnings]} {
        fail $item "[llength $warnings] messages, first: [lindex $warnings 0]"
        return 0
    }
    return 1
}

set ports [netlist_ports $views_dir/$design.v $design]
puts "check_views: netlist $views_dir/$design.v has [dict size $ports] port bits"

# Check the LEF abstract
# The pins must be the netlist's ports, the supply pins must lie on the top
# mesh layer, every signal layer must be obstructed, the notch of the L must
# be free, and each pin must be open from an edge on its own layer.
proc check_abstract {lef ports} {
    global tech_lef design mesh_layers signal_layer_top outline_shape
    if {![read_view lef_read [list read_lef $lef]]} {
        return
    }
    set db [ord::get_db]
    set tech [$db getTech]
    set microns [$tech getDbUnitsPerMicron]
    set master [$db findMaster $design]
    if {$master eq "NULL"} {
        fail lef_macro "no macro $design in $lef"
        return
    }
    set width [expr {double([$master getWidth]) / $microns}]
    set height [expr {double([$master getHeight]) / $microns}]
    puts "check_views: figure lef_size_um $width x $height"

    # Compare pins with the netlist
    set supply {}
    set pin_shapes {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] \
                    [expr {double([$box xMin]) / $microns}] [expr {double([$box yMin]) / $microns}] \
                    [expr {double([$box xMax]) / $microns}] [expr {double([$box yMax]) / $microns}]]
            }
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supply $name [list [$mterm getSigType] $shapes]
            continue
        }
        dict set pin_shapes $name $shapes
        if {![dict exists $ports $name]} {
            fail lef_pins "pin $name is not a port of the netlist"
        } elseif {[string tolower [$mterm getIoType]] ne [dict get $ports $name]} {
            fail lef_pins "pin $name is [$mterm getIoType], the netlist has [dict get $ports $name]"
        }
        if {![llength $shapes]} {
            fail lef_pins "pin $name has no shape"
        }
    }
    set missing [lmap name [dict keys $ports] { expr {[dict exists $pin_shapes $name] ? [continue] : $name} }]
    if {[llength $missing]} {
        fail lef_pins "[llength $missing] netlist ports have no pin, first [lindex $missing 0]"
    }
    puts "check_views: figure lef_signal_pins [dict size $pin_shapes] against [dict size $ports] netlist ports"

    # Check signal pin layers
    set top_level [[$tech findLayer $signal_layer_top] getRoutingLevel]
    dict for {name shapes} $pin_shapes {
        foreach shape $shapes {
            set level [[$tech findLayer [lindex $shape 0]] getRoutingLevel]
            if {$level < 1 || $level > $top_level} {
                fail lef_pins "pin $name has a shape on [lindex $shape 0], outside the signal layers"
            }
        }
    }

    # Check supply pins
    set mesh_top [lindex $mesh_layers end]
    foreach type {POWER GROUND} {
        set names [lmap {name entry} $supply { expr {[lindex $entry 0] eq $type ? $name : [continue]} }]
        if {![llength $names]} {
            fail lef_supply "no $type pin"
        }
    }
    dict for {name entry} $supply {
        set shapes [lindex $entry 1]
        set off [lsearch -all -inline -not -index 0 $shapes $mesh_top]
        if {![llength $shapes] || [llength $off]} {
            fail lef_supply "$name has [llength $shapes] shapes, [llength $off] of them off $mesh_top"
        } else {
            puts "check_views: figure lef_supply $name [llength $shapes] shapes on $mesh_top"
        }
    }

    # Check obstructions
    # The notch is the upper-right quarter of the bounding box, which the
    # channel scheduler owns. The rectangle has no notch, and its
    # obstructions must stay inside the outline instead.
    set obstructions {}
    foreach box [$master getObstructions] {
        dict lappend obstructions [[$box getTechLayer] getName] [list \
            [expr {double([$box xMin]) / $microns}] [expr {double([$box yMin]) / $microns}] \
            [expr {double([$box xMax]) / $microns}] [expr {double([$box yMax]) / $microns}]]
    }
    for {set level 1} {$level <= $top_level} {incr level} {
        set layer [[$tech findRoutingLayer $level] getName]
        if {![dict exists $obstructions $layer]} {
            fail lef_obstructions "no obstruction on $layer"
        }
    }
    if {$outline_shape eq "rect"} {
        dict for {layer boxes} $obstructions {
            set outside [llength [lmap box $boxes {
                lassign $box x1 y1 x2 y2
                expr {$x1 < 0 || $y1 < 0 || $x2 > $width || $y2 > $height ? 1 : [continue]}
            }]]
            if {$outside} {
                fail lef_outline "$outside obstructions on $layer reach past the outline"
            }
        }
    } else {
        set notch [list [expr {$width / 2}] [expr {$height / 2}] $width $height]
        dict for {layer boxes} $obstructions {
            set inside [llength [lmap box $boxes { expr {[box_overlap $box $notch] ? 1 : [continue]} }]]
            if {$inside} {
                fail lef_notch "$inside obstructions on $layer lie in the notch"
            }
        }
    }
    puts "check_views: figure lef_obstructions [llength [concat {*}[dict values $obstructions]]] on [dict size $obstructions] layers"

    # Check that each pin is open to an edge
    # The way runs from the pin to the nearest edge of the outline that faces
    # it across the pin's width. The L's edges include the notch's floor and
    # wall, and the rectangle's are its four sides, the right one with the
    # command and snoop pins.
    if {$outline_shape eq "rect"} {
        set edges [list [list y 0 0 $width] [list y $height 0 $width] [list x 0 0 $height] [list x $width 0 $height]]
    } else {
        set edges [list \
            [list y 0 0 $width] [list y $height 0 [expr {$width / 2}]] [list y [expr {$height / 2}] [expr {$width / 2}] $width] \
            [list x 0 0 $height] [list x $width 0 [expr {$height / 2}]] [list x [expr {$width / 2}] [expr {$height / 2}] $height]]
    }
    set closed 0
    dict for {name shapes} $pin_shapes {
        foreach shape $shapes {
            lassign $shape layer x1 y1 x2 y2
            set way [pin_way [lrange $shape 1 end] $edges]
            if {![llength $way]} {
                fail lef_access "pin $name faces no edge"
                incr closed
                continue
            }
            set blocked 0
            if {[dict exists $obstructions $layer]} {
                foreach box [dict get $obstructions $layer] {
                    if {[box_overlap $box $way]} {
                        set blocked 1
                        break
                    }
                }
            }
            if {$blocked} {
                if {$closed < 5} {
                    fail lef_access "pin $name on $layer is closed by an obstruction"
                }
                incr closed
            }
        }
    }
    if {$closed >= 5} {
        fail lef_access "$closed pins in all are closed"
    }
}

# Test two boxes for a shared area
proc box_overlap {first second} {
    lassign $first ax1 ay1 ax2 ay2
    lassign $second bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# Find a pin's way to the nearest edge
# Returns the pin shape joined with the strip to that edge, or nothing.
proc pin_way {shape edges} {
    lassign $shape x1 y1 x2 y2
    set best {}
    set nearest Inf
    foreach edge $edges {
        lassign $edge axis at low high
        if {$axis eq "y" && $low <= $x1 && $high >= $x2} {
            set distance [expr {$at <= $y1 ? $y1 - $at : ($at >= $y2 ? $at - $y2 : Inf)}]
            if {$distance < $nearest} {
                set nearest $distance
                set best [list $x1 [expr {min($at, $y1)}] $x2 [expr {max($at, $y2)}]]
            }
        }
        if {$axis eq "x" && $low <= $y1 && $high >= $y2} {
            set distance [expr {$at <= $x1 ? $x1 - $at : ($at >= $x2 ? $at - $x2 : Inf)}]
            if {$distance < $nearest} {
                set nearest $distance
                set best [list [expr {min($at, $x1)}] $y1 [expr {max($at, $x2)}] $y2]
            }
        }
    }
    return $best
}

# Check that a constraints view reads on its own
# A delivered constraints file must read in any timer that reads SDC: each
# command, and each command in brackets, must be one of SDC's, set only
# for sdc_version; no variable, no source line, no procedure of the
# sign-off command or of the project, and no path of this machine.
set sdc_commands {
    all_clocks all_inputs all_outputs all_registers create_clock create_generated_clock
    current_design current_instance get_cells get_clocks get_lib_cells get_lib_pins get_libs
    get_nets get_pins get_ports group_path set_case_analysis set_clock_gating_check
    set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
    set_data_check set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load
    set_hierarchy_separator set_ideal_latency set_ideal_network set_ideal_transition
    set_input_delay set_input_transition set_load set_logic_dc set_logic_one set_logic_zero
    set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow set_max_transition
    set_min_capacitance set_min_delay set_min_pulse_width set_multicycle_path
    set_operating_conditions set_output_delay set_port_fanout_number set_propagated_clock
    set_resistance set_sense set_timing_derate set_units set_wire_load_mode set_wire_load_model
}
# Keep what Tcl substitutes in a command
# Backslash sequences and the text between braces are left out, so that
# names such as {queue[246][6]$_DFFE_PP_/CLK} hold no command or variable.
proc outside_braces {command} {
    set kept ""
    set depth 0
    set length [string length $command]
    for {set index 0} {$index < $length} {incr index} {
        set char [string index $command $index]
        if {$char eq "\\"} {
            incr index
        } elseif {$char eq "\{"} {
            incr depth
        } elseif {$char eq "\}" && $depth > 0} {
            incr depth -1
        } elseif {!$depth} {
            append kept $char
        }
    }
    return $kept
}

proc check_standalone {item file} {
    global sdc_commands
    if {![file readable $file]} {
        fail $item "cannot read $file"
        return 0
    }
    set source [open $file]
    set text [read $source]
    close $source
    set findings {}
    set command ""
    set number 0
    set first 0
    foreach line [split $text \n] {
        incr number
        if {$command eq ""} {
            set first $number
            if {[regexp {^\s*(#|$)} $line]} {
                continue
            }
        }
        append command $line \n
        if {![info complete $command] || [regexp {\\\n$} $command]} {
            continue
        }
        set words [regexp -inline -all {\S+} [string map {\\\n " "} $command]]
        set name [lindex $words 0]
        if {$name eq "set"} {
            if {[lindex $words 1] ne "sdc_version" || [llength $words] != 3} {
                lappend findings "line $first sets a variable: [string trim $command]"
            }
        } elseif {$name ni $sdc_commands} {
            lappend findings "line $first runs $name, which is no SDC command"
        }
        set bare [outside_braces $command]
        foreach {- inner} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
            if {$inner ni $sdc_commands} {
                lappend findings "line $first runs \[$inner\], which is no SDC command"
            }
        }
        if {[string first "\$" $bare] >= 0} {
            lappend findings "line $first reads a variable"
        }
        if {[regexp {(?:^|[\s\{\"\[])(~|/[A-Za-z0-9_.-]+/)} $command -> path]} {
            lappend findings "line $first names a path of a file system, $path"
        }
        set command ""
    }
    if {$command ne ""} {
        lappend findings "line $first starts a command that does not end"
    }
    if {[llength $findings]} {
        fail $item "$file does not read on its own: [llength $findings] findings, first [lindex $findings 0]"
        return 0
    }
    puts "check_views: figure $item [file tail $file]: $number lines of SDC commands only"
    return 1
}

# Check the netlist with its parasitics at one corner
# The netlist is linked against the kit's views, the SPEF must annotate
# every net, and the mode's constraints must read without a message.
proc check_netlist {corner mode} {
    global views_dir design work_dir
    read_views $corner
    if {![read_view netlist_read [list read_verilog $views_dir/$design.v]]} {
        return
    }
    if {![read_view netlist_link [list link_design $design]]} {
        return
    }
    puts "check_views: figure netlist_instances [llength [get_cells *]]"
    if {![read_view spef_read [list read_spef $views_dir/$design.spef]]} {
        return
    }

    # Count unannotated drivers that have loads
    # Unused adder carry outputs and the unread spare lane of rr_data drive
    # no load and have no wire, so they carry no parasitics.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail spef_annotation "no annotation report"
        return
    }
    set loaded {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set driver [get_pins -quiet $name]
        if {$driver ne ""} {
            set net [get_nets -quiet -of_objects $driver]
        } else {
            set net [get_nets -quiet $name]
        }
        if {$net eq ""} {
            continue
        }
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} {
            lappend loaded $name
        }
    }
    if {[llength $loaded] || $partial} {
        fail spef_annotation "[llength $loaded] loaded drivers unannotated, first [lindex $loaded 0], and $partial partially"
    } else {
        puts "check_views: figure spef_annotation every loaded driver annotated, $unannotated drivers without load"
    }

    set constraints $views_dir/${design}_${mode}_$corner.sdc
    if {![check_standalone sdc_${mode}_standalone $constraints]} {
        return
    }
    if {![read_view sdc_$mode [list read_sdc $constraints]]} {
        return
    }

    # Read the parasitics again
    # A load that the constraints set after the parasitics were read is not
    # timed until they are read again.
    if {![read_view spef_reread [list read_spef $views_dir/$design.spef]]} {
        return
    }

    # Check that every endpoint is constrained and every register clocked
    # Each finding of check_setup comes as a line "Warning: There are N ...".
    # A register behind a clock gate that passes no rising edge keeps its
    # clock, so it shows only as unconstrained endpoints.
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    set report [utl::teeStringEnd]
    set findings [regexp -all -inline -line {^Warning: There (?:is|are) \d+ .*$} $report]

    # Accept the clock gates' test enables in shift
    # The shift view sets a false path from scan_en, whose only loads that
    # it leaves free are the test enables of the ICG clock gates, so those
    # pins, and no others, are endpoints without a timed path.
    if {$mode eq "shift"} {
        set lines [split $report \n]
        set at [lsearch -regexp $lines {^Warning: There (?:is|are) \d+ unconstrained endpoints?\.}]
        if {$at >= 0} {
            set pins {}
            foreach line [lrange $lines [expr {$at + 1}] end] {
                if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
                    break
                }
                lappend pins $name
            }
            regexp {There (?:is|are) (\d+)} [lindex $lines $at] -> count
            set gates 0
            foreach name $pins {
                set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
                if {$pin ne "" && [get_property $pin lib_pin_name] eq "SE"
                    && [string match ICG* [get_property [$pin instance] ref_name]]} {
                    incr gates
                }
            }
            if {[llength $pins] == $count && $gates == $count} {
                set findings [lsearch -all -inline -not -regexp $findings {unconstrained endpoint}]
                puts "check_views: figure sdc_${mode}_gate_enables $count clock gate test enables untimed behind the false path from scan_en"
            }
        }
    }
    if {[llength $findings]} {
        fail sdc_$mode "[join [lmap finding $findings { string range $finding 9 end }] { }]"
    } else {
        puts "check_views: figure sdc_$mode every endpoint constrained, every register clocked"
    }
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "check_views: figure timing_%s_%s setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
    report_checks -path_delay max -format full_clock_expanded -digits 1
    report_checks -path_delay min -format full_clock_expanded -digits 1
    write_endpoint_slacks $work_dir/endpoints.tsv
}

# Write every endpoint's worst slack
# One line a path end: side (max or min), check role, endpoint, slack in ps
# and startpoint. The correlation with the block's sign-off timing reads it.
proc write_endpoint_slacks {file} {
    set target [open $file w]
    set count 0
    foreach side {max min} {
        foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
            puts $target [join [list $side [$end check_role] [get_full_name [$end pin]] \
                [format %.4f [sta::time_sta_ui [$end slack]]] [get_full_name [get_property $end startpoint]]] \t]
            incr count
        }
    }
    close $target
    if {!$count} {
        fail endpoints "no path end to write"
    }
    puts "check_views: figure endpoints $count path ends in $file"
}

# Check one corner's timing view
# The view must name exactly the netlist's ports, give every data input a
# setup and a hold arc and every data output a clock-to-output arc, and link
# with the LEF abstract under a top that holds the block.
proc check_model {corner ports} {
    global views_dir design tech_lef work_dir
    set library $views_dir/${design}_$corner.lib
    read_lef $tech_lef
    if {![read_view lef_read [list read_lef $views_dir/$design.lef]]} {
        return
    }
    if {![read_view liberty_$corner [list read_liberty $library]]} {
        return
    }
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {$cell eq ""} {
        fail liberty_$corner "no cell $design in library ${design}_$corner"
        return
    }

    # Compare pins with the netlist
    set pins {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} {
            continue
        }
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                dict set pins [$member name] [sta::liberty_port_direction $member]
            }
            $members finish
        } else {
            dict set pins [$port name] [sta::liberty_port_direction $port]
        }
    }
    $iterator finish
    set extra [lmap name [dict keys $pins] { expr {[dict exists $ports $name] ? [continue] : $name} }]
    set missing [lmap name [dict keys $ports] { expr {[dict exists $pins $name] ? [continue] : $name} }]
    if {[llength $extra] || [llength $missing]} {
        fail liberty_${corner}_pins "[llength $missing] netlist ports missing, first [lindex $missing 0]; [llength $extra] pins not in the netlist, first [lindex $extra 0]"
    }
    puts "check_views: figure liberty_${corner}_pins [dict size $pins] against [dict size $ports] netlist ports"

    # Count arcs by pin
    set clocks {clk cfg_clk}
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        dict lappend arcs [[$arc_set to] name] [$arc_set role]
    }
    set without {}
    dict for {name direction} $ports {
        if {$name in $clocks} {
            continue
        }
        set roles [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
        if {$direction eq "input"} {
            set needed {setup hold}
        } else {
            set needed {{Reg Clk to Q}}
        }
        foreach role $needed {
            if {$role ni $roles} {
                dict lappend without $role $name
            }
        }
    }
    dict for {role names} $without {
        puts "check_views: [llength $names] ports without a $role arc: [lrange $names 0 19]"
    }
    set allowed [ports_without_arcs]
    dict for {role names} $without {
        set unexpected [lmap name $names { expr {$name in $allowed ? [continue] : $name} }]
        if {[llength $unexpected]} {
            fail liberty_${corner}_arcs "[llength $unexpected] ports without a $role arc, first [lindex $unexpected 0]"
        }
    }

    # Link the view under a top
    set wrapper $work_dir/${design}_top.v
    write_wrapper $views_dir/$design.v $design ${design}_top $wrapper
    if {![read_view wrapper_read [list read_verilog $wrapper]] || ![read_view wrapper_link [list link_design ${design}_top]]} {
        return
    }
    # Propagate the clocks so that the arcs count from the clock pins
    # An ideal clock would stand for the clock at the block's registers,
    # and the view's own tree delay would then be taken off at the pin.
    set periods [view_clock_periods $views_dir $design $corner]
    create_clock -name clk -period [dict get $periods clk] [get_ports clk]
    create_clock -name cfg_clk -period [dict get $periods cfg_clk] [get_ports cfg_clk]
    set_propagated_clock [all_clocks]
    set data_inputs [lmap port [all_inputs] { expr {[get_full_name $port] in $clocks ? [continue] : $port} }]
    set_input_delay 0 -clock clk $data_inputs
    set_output_delay 0 -clock clk [all_outputs]
    set_load 10 [all_outputs]
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "check_views: figure liberty_%s under a top: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
    report_checks -path_delay max -digits 1
}

# Run the session
if {$session eq "layout"} {
    read_lef $tech_lef
    check_abstract $views_dir/$design.lef $ports
} elseif {[regexp {^netlist-([A-Z]+)(?:-((?:[0-9]+_)?[a-z]+))?$} $session -> corner mode]} {
    if {$mode eq ""} {
        set mode func
    }
    check_netlist $corner $mode
} elseif {[regexp {^model-([A-Z]+)$} $session -> corner]} {
    check_model $corner $ports
} else {
    error "check_views: unknown session $session"
}

# Give the verdict
if {$failures} {
    puts "check_views: FAIL $session: $failures items failed"
    exit 1
}
puts "check_views: PASS $session"
