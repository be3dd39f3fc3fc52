# Hold buffers of a layout for dse

# Read the layout and the base list
# Hold buffers are the instances named hold*. Those in the instance list
# BASE_NAMES are left out (empty or unset: none). With WRITE_NAMES set, the
# layout's instance names are written to BASE_NAMES instead.
set layout $::env(LAYOUT_DB)
set base_names [expr {[info exists ::env(BASE_NAMES)] ? $::env(BASE_NAMES) : ""}]
read_db $layout
set block [ord::get_db_block]

if {[info exists ::env(WRITE_NAMES)]} {
    set handle [open $base_names w]
    foreach inst [$block getInsts] {
        puts $handle [$inst getName]
    }
    close $handle
    puts "hold_groups: wrote [llength [$block getInsts]] names to $base_names"
    exit
}

set base [dict create]
if {$base_names ne ""} {
    set handle [open $base_names]
    foreach name [split [read $handle] \n] {
        dict set base $name 1
    }
    close $handle
}

# Name a group: bit and instance indices become [*]
proc group_of {name} {
    set name [string map {\\ {}} $name]
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub {\$_[A-Z0-9_]+$} $name {} name
    return $name
}

proc is_hold {inst} {
    string match hold* [$inst getName]
}

# List each hold buffer with what it feeds
# A line holds the cell, the first driver ahead of the buffer's chain (a
# register, a port or a gate) and the register, macro or port pins that the
# chain feeds, through at most five gates. flow/hold_groups.py sorts the list
# into groups.
set out [open $::env(HOLD_GROUPS) w]
set count 0
foreach inst [$block getInsts] {
    if {![is_hold $inst] || [dict exists $base [$inst getName]]} {
        continue
    }
    # Follow the chain forward to registers, macros and ports
    set sinks {}
    set frontier [list $inst]
    for {set depth 0} {[llength $frontier] && $depth < 12} {incr depth} {
        set next {}
        foreach cell $frontier {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
                    continue
                }
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set other [$load getInst]
                    set master [$other getMaster]
                    if {[is_hold $other] || (![$master isSequential] && ![$master isBlock] && $depth < 6)} {
                        lappend next $other
                    } elseif {[$master isBlock]} {
                        lappend sinks "macro:[group_of [$other getName]]/[[$load getMTerm] getName]"
                    } else {
                        lappend sinks "[group_of [$other getName]]/[[$load getMTerm] getName]"
                    }
                }
                foreach port [$net getBTerms] {
                    lappend sinks "port:[group_of [$port getName]]"
                }
            }
        }
        set frontier $next
    }
    # Follow the chain back to its first driver that is no buffer of a repair
    set cell $inst
    set source "?"
    for {set depth 0} {$depth < 50} {incr depth} {
        set driver ""
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
                continue
            }
            foreach port [$net getBTerms] {
                set driver "port:[group_of [$port getName]]"
            }
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
        }
        if {$driver eq "" || [string match port:* $driver]} {
            set source $driver
            break
        }
        if {[is_hold $driver] || [string match input* [$driver getName]]} {
            set cell $driver
            continue
        }
        set source [group_of [$driver getName]]
        break
    }
    puts $out "[$inst getName]\t[[$inst getMaster] getName]\t$source\t[join [lsort -unique $sinks] { }]"
    incr count
}
close $out
puts "hold_groups: $count hold buffers listed in $::env(HOLD_GROUPS)"
