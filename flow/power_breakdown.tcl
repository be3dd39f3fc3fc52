# Instance groups for the power breakdown

set layout $::env(LAYOUT_DB)
set listing $::env(BREAKDOWN_LIST)
if {![file exists $layout]} {
    error "power_breakdown: missing layout $layout"
}
read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_flop {master} {
    expr {[string match SDF* $master] || [string match DFF* $master] || [string match ASYNC_DFF* $master]}
}

proc is_buffer_or_inverter {master} {
    expr {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Collect the clock pins of flops, clock gates and macros
set frontier {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
}
puts "power_breakdown: [llength $frontier] clock pins"

# Walk back from the clock pins through buffers, inverters and clock gates
# A clock gate passes the walk on from its CLK pin only, so its enable logic
# stays with the data path.
set clock_nets [dict create]
set clock_drivers [dict create]
set roots [dict create]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        if {[dict exists $clock_nets [$net getName]]} {
            continue
        }
        dict set clock_nets [$net getName] 1
        foreach port [$net getBTerms] {
            dict incr roots "port [$port getName]"
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_buffer_or_inverter $master]} {
            dict set clock_drivers [$inst getName] 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        } elseif {[string match ICG* $master]} {
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
                lappend next [$clock_pin getNet]
            }
        } else {
            dict incr roots "cell $master"
        }
    }
    set frontier $next
}
puts "power_breakdown: [dict size $clock_nets] clock nets, [dict size $clock_drivers] buffers and inverters on them"
dict for {root count} $roots {
    puts "power_breakdown: clock root $root ($count nets)"
}

# Compare with the nets that clock tree synthesis marked
set marked 0
set unreached 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        incr marked
        if {![dict exists $clock_nets [$net getName]]} {
            incr unreached
        }
    }
}
puts "power_breakdown: $marked nets marked as clock, $unreached of them not reached from a clock pin"

# Find whether a clock net comes from a clock gate
set gated_nets [dict create]
proc is_gated {net} {
    global gated_nets
    set key [$net getName]
    if {![dict exists $gated_nets $key]} {
        set gated 0
        set driver [driver_of $net]
        if {$driver ne ""} {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set gated 1
            } elseif {[is_buffer_or_inverter $master] && [set input [$inst findITerm A]] ne "NULL" && [$input getNet] ne "NULL"} {
                set gated [is_gated [$input getNet]]
            }
        }
        dict set gated_nets $key $gated
    }
    return [dict get $gated_nets $key]
}

# Sort every instance into a group
set handle [open $listing w]
puts $handle "instance\tmaster\tgroup\tarea_um2\tclock_net\tclock_gated\tflop_qn"
set groups [dict create]
set unsorted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set clock_net 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $clock_nets [[$iterm getNet] getName]]} {
            set clock_net 1
        }
    }
    set clock_gated 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            set clock_gated [is_gated [$iterm getNet]]
        }
    }
    set flop_qn 0
    if {[[$inst getMaster] isBlock]} {
        set group macro
    } elseif {[is_flop $master]} {
        set group flop
    } elseif {[string match ICG* $master]} {
        set group clock_gate
    } elseif {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
        set group physical
    } elseif {[string match TIE* $master]} {
        set group tie
    } elseif {[dict exists $clock_drivers $name]} {
        set group clock_tree
    } elseif {[string match hold* $name]} {
        set group hold_buffer
    } elseif {[string match BUF* $master]} {
        set group repair_buffer
    } elseif {[string match INV* $master] || [string match CKINV* $master]} {
        set group inverter
    } else {
        set group logic
    }

    # Mark an inverter fed straight from a flop's QN
    if {[string match INV* $master] || [string match CKINV* $master]} {
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL" && [set driver [driver_of [$input getNet]]] ne ""} {
            set flop_qn [expr {[is_flop [[[$driver getInst] getMaster] getName]] && [[$driver getMTerm] getName] eq "QN"}]
        }
    }

    # Refuse a clocked cell that no group takes
    # Such a cell would otherwise be counted as data-path logic.
    if {$group eq "logic"} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                puts "power_breakdown: clocked cell $name ($master) fits no group"
                incr unsorted
                break
            }
        }
    }

    # Write the instance as the power report names it
    set box [$inst getMaster]
    set area [expr {double([$box getWidth]) * [$box getHeight] / $dbu / $dbu}]
    puts $handle [join [list [string map {\\ {}} $name] $master $group [format %.6f $area] $clock_net $clock_gated $flop_qn] \t]
    dict incr groups $group
}
close $handle
dict for {group count} $groups {
    puts "power_breakdown: $count instances in $group"
}
if {$unsorted} {
    error "power_breakdown: $unsorted clocked cells fit no group"
}
puts "power_breakdown: wrote $listing"
