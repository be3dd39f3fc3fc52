# Static drop for dse

source flow/setup.tcl

set placed [stage_input PLACE_DB $build_root/place/$design.odb]
set constraints [stage_input DSE_SDC constraints/dse_func.sdc]
set out_dir [stage_input STAGE_DIR $build_root/place]
set_thread_count $place_threads

# Read placed design
read_views $corner_slow
read_db $placed
read_constraints $constraints
set_parasitics
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Load each macro with its budget
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
        set_pdnsim_inst_power -inst [$inst getName] -power $macro_power_w
        incr macro_count
    }
}
if {!$macro_count} {
    error "ir: no macros of $macro_masters to load"
}
puts "ir: $macro_count macros at [expr {1000 * $macro_power_w}] mW each"

# Lay the bumps
# Bumps stand on a checkerboard, each rail every two pitches in both
# directions. A bump feeds the M9 straps under its pad footprint, and only
# footprints wholly over the die count. Rows are aligned to the top macro row
# so that a row of bumps runs along it.
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set top_row_centre [expr {$height - $core_margin - 21.0}]
set origin_y [expr {fmod($top_row_centre, $bump_pitch)}]
set origin_x [expr {$bump_pitch / 2.0}]

# Keep the L's bump grid on a derivative
# A derivative names the L's origin, and its footprints are clipped to the
# die: a bump counts when its centre lies over the die.
if {[info exists bump_origin]} {
    lassign $bump_origin origin_x origin_y
}
proc footprint_inside {x y} {
    global width height bump_size
    if {[info exists ::bump_clip] && $::bump_clip} {
        return [expr {$x > 0 && $x < $width && $y > 0 && $y < $height}]
    }
    set half [expr {$bump_size / 2.0}]
    foreach corner_x [list [expr {$x - $half}] [expr {$x + $half}]] {
        foreach corner_y [list [expr {$y - $half}] [expr {$y + $half}]] {
            if {$corner_x < 0 || $corner_x > $width || $corner_y < 0 || $corner_y > $height} {
                return 0
            }
            if {$corner_x > $width / 2.0 && $corner_y > $height / 2.0} {
                return 0
            }
        }
    }
    return 1
}
set sources [dict create VDD {} VSS {}]
for {set column 0} {$origin_x + $column * $bump_pitch < $width} {incr column} {
    for {set row 0} {$origin_y + $row * $bump_pitch < $height} {incr row} {
        set x [expr {$origin_x + $column * $bump_pitch}]
        set y [expr {$origin_y + $row * $bump_pitch}]
        if {[footprint_inside $x $y]} {
            set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
            dict lappend sources $net [list $x $y]
        }
    }
}

# Write the feed points for the sign-off drop analysis
# Sign-off takes points on the net's wires. Each bump gives one point at the
# middle of every M9 strap of its net that crosses the pad footprint, so the
# same footprints feed both analyses.
proc strap_points {block net x y} {
    global bump_size dbu
    set half [expr {$bump_size / 2.0}]
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                continue
            }
            set x0 [expr {max([$wire xMin] / double($dbu), $x - $half)}]
            set x1 [expr {min([$wire xMax] / double($dbu), $x + $half)}]
            set y0 [expr {max([$wire yMin] / double($dbu), $y - $half)}]
            set y1 [expr {min([$wire yMax] / double($dbu), $y + $half)}]
            if {$x0 < $x1 && $y0 < $y1} {
                lappend points [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
            }
        }
    }
    if {![llength $points]} {
        error "ir: no M9 strap of $net under the bump at $x $y"
    }
    return $points
}
set toml [open $out_dir/power_sources.toml w]
puts $toml "# Bump feed points of the supply mesh"
puts $toml "# Written by flow/ir.tcl from the placed grid (make power-sources)."
puts $toml ""
puts $toml "\[power\]"
foreach net {VDD VSS} {
    set entries {}
    foreach point [dict get $sources $net] {
        foreach strap [strap_points $block $net {*}$point] {
            lappend entries [format {["M9", %.3f, %.3f]} {*}$strap]
        }
    }
    puts $toml "sources.$net = \[\n    [join $entries ",\n    "],\n\]"
}
close $toml

# Find the worst pin in a voltage file
proc worst_pin {file voltage} {
    set stream [open $file]
    gets $stream header
    set worst {}
    set worst_drop -1.0
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] instance terminal layer x y value
        set drop [expr {abs($value - $voltage)}]
        if {$drop > $worst_drop} {
            set worst_drop $drop
            set worst [list $instance $x $y]
        }
    }
    close $stream
    if {$worst eq ""} {
        error "ir: no pins in $file"
    }
    return $worst
}

# Measure the way to the nearest bump
proc nearest_bump {points x y} {
    set nearest Inf
    foreach point $points {
        lassign $point bump_x bump_y
        set nearest [expr {min($nearest, hypot($x - $bump_x, $y - $bump_y))}]
    }
    return $nearest
}

# Check that every cell draws its current
# A cell that is unplaced or off the supply nets draws nothing, which would
# hide its drop.
check_supply_pins ir
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        error "ir: [$inst getName] is not placed"
    }
}

# Analyze each rail
set report [open $out_dir/ir.rpt w]
set worst_percent 0.0
foreach net {VDD VSS} {
    set voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
    set source_file $out_dir/bumps_$net.loc
    set stream [open $source_file w]
    foreach point [dict get $sources $net] {
        lassign $point x y
        set size $bump_size
        if {[info exists bump_clip] && $bump_clip} {
            # A clipped footprint feeds from the square at the middle of
            # the part over the die
            set half [expr {$bump_size / 2.0}]
            set x0 [expr {max(0.0, $x - $half)}]
            set x1 [expr {min($width, $x + $half)}]
            set y0 [expr {max(0.0, $y - $half)}]
            set y1 [expr {min($height, $y + $half)}]
            set x [expr {($x0 + $x1) / 2.0}]
            set y [expr {($y0 + $y1) / 2.0}]
            set size [expr {min($x1 - $x0, $y1 - $y0)}]
        }
        puts $stream [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $voltage]
    }
    close $stream
    set_pdnsim_net_voltage -net $net -voltage $voltage
    utl::teeStringBegin
    analyze_power_grid -net $net -vsrc $source_file -error_file $out_dir/ir_$net.err \
        -voltage_file $out_dir/ir_$net.csv
    set messages [utl::teeStringEnd]
    if {![regexp {Worstcase IR drop:\s+([-0-9.eE+]+)} $messages -> drop]} {
        error "ir: no worst drop reported for $net"
    }
    regexp {Total power\s*:\s+([-0-9.eE+]+)} $messages -> power
    set percent [expr {100.0 * abs($drop) / $supply_voltage}]
    set worst_percent [expr {max($worst_percent, $percent)}]
    lassign [worst_pin $out_dir/ir_$net.csv $voltage] instance x y
    set distance [nearest_bump [dict get $sources $net] $x $y]
    set line [format "%s %d bumps, %.1f mW, worst drop %.2f mV, %.2f%% of %.2f V, at %s (%.1f, %.1f), %.1f um from a bump" \
        $net [llength [dict get $sources $net]] [expr {1000 * $power}] [expr {1000 * abs($drop)}] $percent \
        $supply_voltage $instance $x $y $distance]
    puts $report $line
    puts "ir: $line"
}
set verdict [expr {$worst_percent <= 100 * $ir_drop_limit ? "within" : "over"}]
set line [format "worst %.2f%%, %s the %.1f%% limit" $worst_percent $verdict [expr {100 * $ir_drop_limit}]]
puts $report $line
close $report
puts "ir: $line"
if {$verdict eq "over"} {
    error "ir: drop over the limit"
}
