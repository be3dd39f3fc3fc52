# Port list and wrapper for the view checks

# Read the port bits of a netlist
# Returns a dictionary from each port bit to its direction, in the order of
# the declarations, which come ahead of the first wire.
proc netlist_ports {netlist module} {
    set source [open $netlist]
    set ports {}
    set inside 0
    while {[gets $source line] >= 0} {
        if {[regexp "^\\s*module\\s+$module\\M" $line]} {
            set inside 1
            continue
        }
        if {!$inside} {
            continue
        }
        if {[regexp {^\s*(wire|endmodule)\M} $line]} {
            break
        }
        if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $line -> direction high low name]} {
            continue
        }
        if {$high eq ""} {
            dict set ports $name $direction
            continue
        }
        set step [expr {$high >= $low ? -1 : 1}]
        for {set bit $high} {$bit != $low + $step} {incr bit $step} {
            dict set ports "$name\[$bit\]" $direction
        }
    }
    close $source
    if {![dict size $ports]} {
        error "no ports of $module found in $netlist"
    }
    return $ports
}

# Write a top that holds the block as one instance
# Every port of the block is brought out under its own name, so constraints
# and reports name the same ports as in the block's own timing.
proc write_wrapper {netlist module top file} {
    set source [open $netlist]
    set declarations {}
    set names {}
    set inside 0
    while {[gets $source line] >= 0} {
        if {[regexp "^\\s*module\\s+$module\\M" $line]} {
            set inside 1
            continue
        }
        if {!$inside} {
            continue
        }
        if {[regexp {^\s*(wire|endmodule)\M} $line]} {
            break
        }
        if {[regexp {^\s*(input|output|inout)\s+((?:\[\d+:\d+\]\s*)?)([^\s;]+)\s*;} $line -> direction range name]} {
            lappend declarations "    $direction $range$name;"
            lappend names $name
        }
    }
    close $source
    set target [open $file w]
    puts $target "module $top ([join $names {, }]);"
    puts $target [join $declarations \n]
    puts $target "    $module u_$module ([join [lmap name $names { string cat ".$name" "($name)" }] {, }]);"
    puts $target "endmodule"
    close $target
}

# List the ports that may lack arcs in the functional view
# scan_en is held low by case analysis in functional mode. The spare lane of
# a returned beat (rr_data[671:640]) is not read, and the low bits of the
# AXI4-Lite responses are tied low.
proc ports_without_arcs {} {
    set allowed {scan_en cfg_bresp[0] cfg_rresp[0]}
    for {set bit 640} {$bit < 672} {incr bit} {
        lappend allowed "rr_data\[$bit\]"
    }
    return $allowed
}

# Read the clock periods of the functional constraints view
# Returns a dictionary from each clock's name to its period in ps. The view
# checks time the models with the grade's own clocks, as written with the
# layout. A view without both clocks fails.
proc view_clock_periods {views_dir module corner} {
    set source [open $views_dir/${module}_func_$corner.sdc]
    set text [read $source]
    close $source
    set periods {}
    foreach {-> name period} [regexp -all -inline {create_clock -name (\S+) -period ([0-9.]+)} $text] {
        dict set periods $name $period
    }
    foreach name {clk cfg_clk} {
        if {![dict exists $periods $name]} {
            error "views: no period of $name in $views_dir/${module}_func_$corner.sdc"
        }
    }
    return $periods
}
