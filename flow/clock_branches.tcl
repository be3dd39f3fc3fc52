# Early clock branches for dse

# Read the mean rising arrival of some pins
proc mean_pin_arrival {pins clock corner} {
    set times [pin_arrivals $pins $clock $corner]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Read the rising arrival of each pin
proc pin_arrivals {pins clock corner} {
    set times {}
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            lappend times [expr {($early + $late) / 2.0}]
        }
    }
    if {![llength $times]} {
        error "branches: no arrival of $clock found on [llength $pins] pins at $corner"
    }
    return $times
}

# Collect the register clock pins under a clock gate
proc gate_register_pins {gate} {
    set pins {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match BUF* $master_name]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master_name]} {
                lappend pins [get_pins [$inst getName]/CLK]
            }
        }
    }
    return $pins
}

# Find the clock gates of the registers that some ports feed
# A port reaches its registers through its port buffer and any repair
# buffers. Registers on the ungated tree are left out.
proc port_clock_gates {block ports} {
    set gates {}
    foreach port [get_ports $ports] {
        set pending [list [[$block findBTerm [get_full_name $port]] getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master_name [[$inst getMaster] getName]
                if {[string match BUF* $master_name] && [[$inst findITerm Y] getNet] ne "NULL"} {
                    lappend pending [[$inst findITerm Y] getNet]
                } elseif {[regexp {^(SDF|DFF)} $master_name]} {
                    set gate [$block findInst [clock_branch_of [$inst findITerm CLK]]]
                    if {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]]} {
                        dict set gates [$gate getName] $gate
                    }
                }
            }
        }
    }
    if {![dict size $gates]} {
        error "branches: no clock gate found behind $ports"
    }
    return [dict values $gates]
}

# List the ungated tree nets of a clock
# Each entry is {net driver}, for every net that a tree buffer drives.
proc tree_buffer_nets {block clock} {
    set nets {}
    set pending [list [[$block findBTerm $clock] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets [list $output $inst]
                    lappend pending $output
                }
            }
        }
    }
    return $nets
}

# Read the clock's mean register arrival at each corner
# An ideal clock would read the same arrival everywhere, so it stops the stage.
proc clock_means {clock} {
    global layout_corners
    if {![get_property [get_clocks $clock] is_propagated]} {
        error "branches: $clock is still an ideal clock"
    }
    set means {}
    foreach corner $layout_corners {
        lassign [register_arrivals $clock $corner] least mean largest
        lappend means $corner $mean
    }
    return $means
}

# Take out tree buffers left without loads
proc remove_unloaded_tree_buffers {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            return
        }
        set input_net [[$inst findITerm A] getNet]
        puts "branches: removed [$inst getName], left without loads"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input_net
    }
}

# Clock a gate early from a buffer of its own
# The gate's registers should reach the clock at the slow corner lead ps
# ahead of its mean. A new buffer beside the gate is tried on every ungated
# tree net within reach um that arrives before the gate's clock pin needs it,
# in each of the buffer sizes given, and the gate stays on the net and size
# that bring the registers nearest their wanted arrival with none of them
# more than limit ps ahead of the mean. The gate keeps its old net where no net comes nearer.
proc advance_clock_gate {block gate clock lead limit buffer_masters reach} {
    global corner_slow layout_corners
    set dbu [$block getDbUnitsPerMicron]
    set clock_pin [$gate findITerm CLK]
    set old_net [$clock_pin getNet]
    set old_name [$old_net getName]
    set registers [gate_register_pins $gate]

    # Measure the branch and the shift it needs
    set means [clock_means $clock]
    set before {}
    foreach corner $layout_corners {
        dict set before $corner [expr {[mean_pin_arrival $registers $clock $corner] - [dict get $means $corner]}]
    }
    set miss [expr {[dict get $before $corner_slow] + $lead}]
    set input_target [expr {[mean_pin_arrival [get_pins [$gate getName]/CLK] $clock $corner_slow] - $miss}]

    # List the tree nets that arrive early enough
    lassign [$clock_pin getAvgXY] found gate_x gate_y
    set candidates {}
    foreach entry [tree_buffer_nets $block $clock] {
        lassign $entry net driver
        lassign [[$driver findITerm Y] getAvgXY] found x y
        if {$net eq $old_net || abs($x - $gate_x) + abs($y - $gate_y) > $reach * $dbu} {
            continue
        }
        if {[mean_pin_arrival [get_pins [$driver getName]/Y] $clock $corner_slow] < $input_target} {
            lappend candidates $net
        }
    }

    # Take the gate off its old net
    # A tree buffer that drove the gate alone is lifted off its input net
    # while the new nets are tried, so that its load does not count.
    set old_driver ""
    foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set old_driver [$iterm getInst]
        }
    }
    set old_input ""
    set lone_load [expr {$old_driver ne "" && [llength [$old_net getITerms]] == 2}]
    if {$lone_load && [string match BUF* [[$old_driver getMaster] getName]]} {
        set old_input [[$old_driver findITerm A] getNet]
        [$old_driver findITerm A] disconnect
    }
    $clock_pin disconnect

    # Put a buffer of its own before the gate
    set name [string map {\\ "" [ _ ] _ . _} [$gate getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $buffer_masters 0]] clkbuf_${name}]
    set buffer_net [odb::dbNet_create $block clknet_${name}]
    $buffer_net setSigType CLOCK
    [$buffer findITerm Y] connect $buffer_net
    $clock_pin connect $buffer_net
    $buffer setLocation [expr {round($gate_x)}] [expr {round($gate_y)}]
    $buffer setPlacementStatus PLACED

    # Try the buffer on each net in each size
    set best ""
    set best_master ""
    set best_gap [expr {abs($miss)}]
    foreach net $candidates {
        [$buffer findITerm A] connect $net
        foreach master_name $buffer_masters {
            $buffer swapMaster [[ord::get_db] findMaster $master_name]
            estimate_parasitics -placement
            lassign [register_arrivals $clock $corner_slow] least mean largest
            set times [pin_arrivals $registers $clock $corner_slow]
            set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
            set earliest [expr {[tcl::mathfunc::min {*}$times] - $mean}]
            set gap [expr {abs($offset + $lead)}]
            puts [format "branches: %s from %s through %s would be %+.1f ps from the mean at %s, earliest %+.1f ps" \
                [$gate getName] [$net getName] $master_name $offset $corner_slow $earliest]
            if {$gap < $best_gap && $earliest >= -$limit} {
                set best $net
                set best_master $master_name
                set best_gap $gap
            }
        }
        [$buffer findITerm A] disconnect
    }

    # Keep the old net where no net came nearer
    if {$best eq ""} {
        $clock_pin disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
        $clock_pin connect $old_net
        if {$old_input ne ""} {
            [$old_driver findITerm A] connect $old_input
        }
        estimate_parasitics -placement
        puts [format "branches: %s stays on %s, %+.1f ps from the mean at %s" [$gate getName] $old_name \
            [dict get $before $corner_slow] $corner_slow]
        return
    }

    # Keep the best net and size and measure again
    $buffer swapMaster [[ord::get_db] findMaster $best_master]
    [$buffer findITerm A] connect $best
    if {$old_input ne ""} {
        puts "branches: removed [$old_driver getName], left without loads"
        odb::dbInst_destroy $old_driver
        odb::dbNet_destroy $old_net
        remove_unloaded_tree_buffers $old_input
    }
    estimate_parasitics -placement
    set means [clock_means $clock]
    foreach corner $layout_corners {
        set offset [expr {[mean_pin_arrival $registers $clock $corner] - [dict get $means $corner]}]
        puts [format "branches: %s moved from %s to %s through %s, %+.1f ps from the mean at %s, was %+.1f ps" \
            [$gate getName] $old_name [$best getName] [$buffer getName] $offset $corner [dict get $before $corner]]
    }
}
