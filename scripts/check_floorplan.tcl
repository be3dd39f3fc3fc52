# Floorplan and scan check for dse

source flow/setup.tcl
source flow/scan.tcl
set layout [stage_input CHECK_DEF $build_root/place/$design.def]
if {![file exists $layout]} {
    puts "check: FAIL missing layout $layout"
    exit 1
}

# Count results
set failures 0
proc report_check {name passed detail} {
    global failures
    if {$passed} {
        puts "check: PASS $name: $detail"
    } else {
        puts "check: FAIL $name: $detail"
        incr failures
    }
}

# Read layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "check: read $layout"

# Measure the outline
proc polygon_points {polygon} {
    global dbu
    set points {}
    set vertices [$polygon getPoints]
    for {set index 0} {$index < [$vertices size]} {incr index} {
        set point [$vertices get $index]
        lappend points [expr {[$point getX] / $dbu}] [expr {[$point getY] / $dbu}]
    }
    if {[lrange $points 0 1] eq [lrange $points end-1 end]} {
        set points [lrange $points 0 end-2]
    }
    return $points
}
set die_points [polygon_points [$block getDieAreaPolygon]]
set die_box [$block getDieArea]
set width [expr {[$die_box xMax] / $dbu}]
set height [expr {[$die_box yMax] / $dbu}]
set half_width [expr {$width / 2.0}]
set half_height [expr {$height / 2.0}]
if {$outline_shape eq "rect"} {
    # Count sites and rows
    set row_site [[lindex [$block getRows] 0] getSite]
    set site_width [expr {[$row_site getWidth] / $dbu}]
    set row_height [expr {[$row_site getHeight] / $dbu}]
    set width_sites [expr {round($width / $site_width)}]
    set height_rows [expr {round($height / $row_height)}]
    set expected_outline [list 0 0 $width 0 $width $height 0 $height]
    set outline_ok [expr {[llength $die_points] == [llength $expected_outline] \
        && abs($width - $die_sites * $site_width) < 0.001 && abs($height - $die_rows * $row_height) < 0.001}]
} else {
    set expected_outline [list 0 0 $width 0 $width $half_height $half_width $half_height $half_width $height 0 $height]
    set outline_ok [expr {[llength $die_points] == [llength $expected_outline] && abs($width - $outline_aspect * $height) < 0.01 \
        && abs($height - $outline_height) < 0.001}]
}
foreach {x y} $expected_outline {
    set matched 0
    foreach {die_x die_y} $die_points {
        if {abs($die_x - $x) < 0.001 && abs($die_y - $y) < 0.001} {
            set matched 1
        }
    }
    set outline_ok [expr {$outline_ok && $matched}]
}
if {$outline_shape eq "rect"} {
    report_check outline $outline_ok [format "%.3f x %.3f um, %d die vertices, %d sites x %d rows (wanted %d x %d)" \
        $width $height [expr {[llength $die_points] / 2}] $width_sites $height_rows $die_sites $die_rows]
} else {
    report_check outline $outline_ok [format "%.2f x %.2f um, %d die vertices" $width $height [expr {[llength $die_points] / 2}]]
}

# Check utilization over the core
# The core is the die inset by the margin on every edge, and the L's core
# leaves out the notch.
if {$outline_shape eq "rect"} {
    set core_area [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin)}]
    set core_name rectangle
} else {
    set core_area [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin) - $width * $height / 4.0}]
    set core_name L
}
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
# The outline is frozen, so a netlist smaller than at the freeze may fill less
# of it, but never more than the growth allows.
set used [expr {($cell_area + $macro_area) / $core_area}]
set ceiling [expr {$utilization + $utilization_growth}]
report_check utilization [expr {$used <= $ceiling}] \
    [format "%.1f%% over %.0f um2 of core %s (at most %.1f%%)" \
    [expr {100 * $used}] $core_area $core_name [expr {100 * $ceiling}]]

# Check macro masters and orientation
set wrong_master [lmap inst $macros { if {[[$inst getMaster] getName] in $macro_masters} continue; $inst getName }]
report_check macro_masters [expr {![llength $wrong_master] && [llength $macros] > 0}] \
    "[llength $macros] macros, others: [llength $wrong_master]"
set wrong_orientation {}
foreach inst $macros {
    if {[$inst getOrient] ni $macro_orientations} {
        lappend wrong_orientation "[$inst getName] [$inst getOrient]"
    }
}
report_check macro_orientation [expr {![llength $wrong_orientation]}] \
    "allowed $macro_orientations, wrong: [join $wrong_orientation {, }]"

if {$outline_shape eq "rect"} {
    # Check macros stand in one row under the core's top edge
    # The row's tops lie macro_row_drop below the edge, and less than one grid
    # step lower again where the row was snapped to the M4 tracks.
    set row_top [expr {$height - $core_margin - $macro_row_drop}]
    set rows [dict create top {}]
    set off_edge {}
    foreach inst $macros {
        set box [$inst getBBox]
        set top [expr {[$box yMax] / $dbu}]
        if {$top <= $row_top + 0.001 && $row_top - $top < $macro_grid \
                && [$box xMin] / $dbu >= $core_margin - 0.001 && [$box xMax] / $dbu <= $width - $core_margin + 0.001} {
            dict lappend rows top $inst
        } else {
            lappend off_edge [$inst getName]
        }
    }
    report_check macro_rows [expr {![llength $off_edge]}] \
        [format "%d in the row with tops at %.3f um, off edge: %s" [llength [dict get $rows top]] $row_top [join $off_edge {, }]]
    set row_sides {top}
} else {
    # Check macros sit on their arm's far edge
    # A row may stand below the edge by less than the grid that puts its pins on
    # the M4 tracks.
    set left_top [expr {$height - $core_margin}]
    set right_top [expr {$half_height - $core_margin}]
    set rows [dict create left {} right {}]
    set off_edge {}
    foreach inst $macros {
        set box [$inst getBBox]
        set top [expr {[$box yMax] / $dbu}]
        if {$top <= $left_top + 0.001 && $left_top - $top < $macro_grid && [$box xMax] / $dbu <= $half_width} {
            dict lappend rows left $inst
        } elseif {$top <= $right_top + 0.001 && $right_top - $top < $macro_grid && [$box xMin] / $dbu >= $half_width - $core_margin} {
            dict lappend rows right $inst
        } else {
            lappend off_edge [$inst getName]
        }
    }
    report_check macro_rows [expr {![llength $off_edge] && [llength [dict get $rows left]] == [llength [dict get $rows right]]}] \
        "[llength [dict get $rows left]] in the left arm, [llength [dict get $rows right]] in the right, off edge: [join $off_edge {, }]"
    set row_sides {left right}
}

# Check macro order by index
proc macro_index {name} {
    if {[regexp {.*\[([0-9]+)\\?\]} $name -> index]} {
        return $index
    }
    if {[regexp {.*_([0-9]+)(?:[./]|$)} $name -> index]} {
        return $index
    }
    return -1
}
set order {}
foreach side $row_sides {
    set placed [lsort -real -index 0 [lmap inst [dict get $rows $side] { list [expr {[[$inst getBBox] xMin] / $dbu}] [macro_index [$inst getName]] }]]
    lappend order {*}[lmap entry $placed { lindex $entry 1 }]
}
set expected {}
for {set index 0} {$index < [llength $macros]} {incr index} {
    lappend expected $index
}
if {$outline_shape eq "rect"} {
    report_check macro_order [expr {$order eq $expected}] "left to right: $order"
} else {
    report_check macro_order [expr {$order eq $expected}] "left to right, left arm then right: $order"
}

if {$outline_shape eq "rect"} {
    # Check mirrored pairs across their channels
    # Pair p holds macro 2p in MY and macro 2p+1 in R0, so that their pin edges
    # face each other across one channel.
    set by_index [dict create]
    foreach inst $macros {
        dict set by_index [macro_index [$inst getName]] $inst
    }
    set pair_count [llength $macro_channel_centres]
    set channel_faults {}
    set channel_count 0
    if {[llength $macros] != 2 * $pair_count} {
        lappend channel_faults "[llength $macros] macros for $pair_count pairs"
    }
    for {set pair 0} {$pair < $pair_count} {incr pair} {
        set first [expr {2 * $pair}]
        set second [expr {2 * $pair + 1}]
        if {![dict exists $by_index $first] || ![dict exists $by_index $second]} {
            lappend channel_faults "pair $pair lacks a macro"
            continue
        }
        set left_macro [dict get $by_index $first]
        set right_macro [dict get $by_index $second]
        set orientations "[$left_macro getOrient]|[$right_macro getOrient]"
        if {$orientations ne "MY|R0"} {
            lappend channel_faults "pair $pair $orientations"
            continue
        }
        set gap [expr {([[$right_macro getBBox] xMin] - [[$left_macro getBBox] xMax]) / $dbu}]
        if {abs($gap - $channel_width) > $channel_tolerance} {
            lappend channel_faults [format "pair %d %.2f um" $pair $gap]
            continue
        }
        incr channel_count
    }
    report_check macro_channels [expr {![llength $channel_faults]}] \
        "$channel_count of $pair_count pairs MY|$channel_width um|R0, faults: [join $channel_faults {, }]"
} else {
    # Check channels in front of macro pins
    # R0 has its pins on the left edge and MY on the right. A pin edge faces
    # either the pin edge of its mirrored partner across one channel, or open core.
    set channel_faults {}
    set channel_count 0
    foreach side {left right} {
        set row [lsort -real -index 0 [lmap inst [dict get $rows $side] { list [expr {[[$inst getBBox] xMin] / $dbu}] $inst }]]
        set row [lmap entry $row { lindex $entry 1 }]
        set count [llength $row]
        for {set index 0} {$index < $count} {incr index} {
            set inst [lindex $row $index]
            set box [$inst getBBox]
            if {[$inst getOrient] eq "MY"} {
                set edge [expr {[$box xMax] / $dbu}]
                set neighbour [lindex $row [expr {$index + 1}]]
                set limit [expr {$side eq "left" ? $half_width - $core_margin : $width - $core_margin}]
                set gap [expr {$neighbour eq "" ? $limit - $edge : [[$neighbour getBBox] xMin] / $dbu - $edge}]
                set facing [expr {$neighbour ne "" && [$neighbour getOrient] eq "R0"}]
            } else {
                set edge [expr {[$box xMin] / $dbu}]
                set neighbour [expr {$index ? [lindex $row [expr {$index - 1}]] : ""}]
                set limit [expr {$side eq "left" ? $core_margin : $half_width - $core_margin}]
                set gap [expr {$neighbour eq "" ? $edge - $limit : $edge - [[$neighbour getBBox] xMax] / $dbu}]
                set facing [expr {$neighbour ne "" && [$neighbour getOrient] eq "MY"}]
            }
            if {$facing} {
                if {[$inst getOrient] eq "MY"} {
                    incr channel_count
                }
                if {abs($gap - $channel_width) > $channel_tolerance} {
                    lappend channel_faults [format "%s %.2f um" [$inst getName] $gap]
                }
            } else {
                incr channel_count
                if {$gap < $channel_width - $channel_tolerance} {
                    lappend channel_faults [format "%s %.2f um" [$inst getName] $gap]
                }
            }
        }
    }
    report_check macro_channels [expr {![llength $channel_faults]}] \
        "$channel_count channels of $channel_width um, faults: [join $channel_faults {, }]"
}

# Check keep-outs around macros
set intruders {}
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set near [$cell getBBox]
        if {[$near xMin] < $x1 && [$near xMax] > $x0 && [$near yMin] < $y1 && [$near yMax] > $y0} {
            lappend intruders [$cell getName]
        }
    }
}
report_check keep_outs [expr {![llength $intruders]}] \
    "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"

# Find the side of each port
proc port_side {bterm} {
    global dbu width height half_width half_height notch_pin_setback outline_shape
    set box [$bterm getBBox]
    set x0 [expr {[$box xMin] / $dbu}]
    set y0 [expr {[$box yMin] / $dbu}]
    set x1 [expr {[$box xMax] / $dbu}]
    set y1 [expr {[$box yMax] / $dbu}]
    if {abs($y0) < 0.001} {
        return bottom
    }
    if {abs($x0) < 0.001} {
        return left
    }
    if {$outline_shape eq "rect"} {
        if {abs($x1 - $width) < 0.001} {
            return right
        }
        return elsewhere
    }
    if {abs($y1 - $half_height + $notch_pin_setback) < 0.001 && $x0 >= $half_width - 0.001} {
        return notch
    }
    if {abs($x1 - $half_width + $notch_pin_setback) < 0.001 && $y0 >= $half_height - 0.001} {
        return notch
    }
    return elsewhere
}

# Check pin sides and layers
set side_faults {}
set layer_faults {}
set side_counts {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} $pin_sides {
        if {[regexp "^(?:$pattern)\$" $name]} {
            set wanted $side
            break
        }
    }
    set side [port_side $bterm]
    dict incr side_counts $side
    if {$wanted eq "" || $side ne $wanted} {
        lappend side_faults "$name on $side, wanted $wanted"
    }
    set box [$bterm getBBox]
    set horizontal [expr {$side eq "bottom" || ($side eq "notch" && abs([$box yMax] / $dbu - $half_height + $notch_pin_setback) < 0.001)}]
    set layers [expr {$horizontal ? $horizontal_edge_layers : $vertical_edge_layers}]
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            set layer [[$pin_box getTechLayer] getName]
            if {$layer ni $layers} {
                lappend layer_faults "$name on $layer"
            }
        }
    }
}
report_check pin_sides [expr {![llength $side_faults]}] \
    "[dict get $side_counts] faults: [llength $side_faults] [lrange $side_faults 0 4]"
report_check pin_layers [expr {![llength $layer_faults]}] \
    "faults: [llength $layer_faults] [lrange $layer_faults 0 4]"

# Check device order along the bottom edge
# Each device's read-return and write-data bits span an interval, and the
# intervals run devices 0 to 9, the spare lane, then 10 to 19.
proc pin_x {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        return ""
    }
    set box [$bterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}
set device_count [expr {[llength [lsearch -all -regexp [lmap bterm [$block getBTerms] { $bterm getName }] {^rr_data\[}]] / 32}]
set spare [expr {$device_count - 1}]
set sequence {}
for {set device 0} {$device < $spare / 2} {incr device} {
    lappend sequence $device
}
lappend sequence $spare
for {set device [expr {$spare / 2}]} {$device < $spare} {incr device} {
    lappend sequence $device
}
set order_faults {}
set previous_end -1.0
foreach device $sequence {
    set xs {}
    for {set bit 0} {$bit < 32} {incr bit} {
        set index [expr {32 * $device + $bit}]
        lappend xs [pin_x $block "rr_data\[$index\]"] [pin_x $block "wd_data\[$index\]"]
    }
    if {"" in $xs} {
        lappend order_faults "device $device has missing pins"
        continue
    }
    set xs [lsort -real $xs]
    if {[lindex $xs 0] <= $previous_end} {
        lappend order_faults "device $device overlaps the one before"
    }
    set previous_end [lindex $xs end]
}
set clock_faults {}
foreach clock {clk cfg_clk} {
    set x [pin_x $block $clock]
    if {$x eq "" || abs($x - $half_width) > $clock_pin_gap + 1.0} {
        lappend clock_faults $clock
    }
}
report_check device_order [expr {![llength $order_faults]}] "$device_count device fields in order $sequence [join $order_faults {, }]"
report_check clock_pins [expr {![llength $clock_faults]}] "clocks within [expr {$clock_pin_gap + 1.0}] um of the middle [join $clock_faults {, }]"

# Check each macro stands above its devices
# Macro k must overlap in x the bottom-edge pins of devices 2k and 2k+1.
if {$outline_shape eq "rect"} {
    set above_faults {}
    foreach inst $macros {
        set index [macro_index [$inst getName]]
        set devices [list [expr {2 * $index}] [expr {2 * $index + 1}]]
        set xs {}
        foreach device $devices {
            for {set bit 0} {$bit < 32} {incr bit} {
                set pin [expr {32 * $device + $bit}]
                lappend xs [pin_x $block "rr_data\[$pin\]"] [pin_x $block "wd_data\[$pin\]"]
            }
        }
        if {$index < 0 || "" in $xs} {
            lappend above_faults "[$inst getName] has no devices [join $devices { and }]"
            continue
        }
        set xs [lsort -real $xs]
        set box [$inst getBBox]
        set macro_left [expr {[$box xMin] / $dbu}]
        set macro_right [expr {[$box xMax] / $dbu}]
        if {$macro_right <= [lindex $xs 0] || $macro_left >= [lindex $xs end]} {
            lappend above_faults [format "macro %d at %.2f to %.2f um, devices %s at %.2f to %.2f um" \
                $index $macro_left $macro_right [join $devices { and }] [lindex $xs 0] [lindex $xs end]]
        }
    }
    report_check macro_devices [expr {![llength $above_faults] && [llength $macros] > 0}] \
        "[expr {[llength $macros] - [llength $above_faults]}] of [llength $macros] macros over the pins of devices 2k and 2k+1, faults: [join [lrange $above_faults 0 4] {, }]"
}

# Follow a scan path through buffers
# Returns the scan inputs and output ports that a net reaches, past buffers
# and inverters that repair may have put in.
proc scan_sinks {net} {
    set found {}
    set todo [list $net]
    set seen {}
    while {[llength $todo]} {
        set todo [lassign $todo current]
        if {[$current getId] in $seen} {
            continue
        }
        lappend seen [$current getId]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDF* $master]} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend todo [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Walk every chain
set chain_faults {}
set on_chain {}
set chains_found 0
set chain_lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_faults "chain $chain has no input"
        continue
    }
    set wanted_clock [lindex $scan_chain_clocks $chain]
    set net [$port getNet]
    set length 0
    set ended 0
    while {1} {
        set sinks [scan_sinks $net]
        set flops [lsearch -all -inline -index 0 $sinks flop]
        set ports [lsearch -all -inline -index 0 $sinks port]
        if {[llength $flops] == 0 && [llength $ports] == 1 && [lindex $ports 0 1] eq "scan_out\[$chain\]"} {
            set ended 1
            break
        }
        if {[llength $flops] != 1 || [llength $ports]} {
            lappend chain_faults "chain $chain branches or breaks after $length flops"
            break
        }
        set flop [lindex $flops 0 1]
        if {[dict exists $on_chain [$flop getName]]} {
            lappend chain_faults "chain $chain meets [$flop getName] twice"
            break
        }
        dict set on_chain [$flop getName] $chain
        set clock [clock_port_of [$flop findITerm CLK]]
        if {$clock ne $wanted_clock} {
            lappend chain_faults "chain $chain holds [$flop getName] on $clock"
        }
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $chain stops at [$flop getName]"
            break
        }
    }
    if {$ended} {
        incr chains_found
        lappend chain_lengths $length
    }
}
set off_chain 0
set plain_flops 0
set spare_flops 0
foreach inst $cells {
    if {![is_flop $inst]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
        continue
    }
    if {![string match SDF* [[$inst getMaster] getName]]} {
        incr plain_flops
    }
    if {![dict exists $on_chain [$inst getName]]} {
        incr off_chain
    }
}
report_check scan_chains [expr {$chains_found == $scan_chain_count && ![llength $chain_faults]}] \
    "$chains_found of $scan_chain_count chains end at their scan_out, lengths $chain_lengths [lrange $chain_faults 0 4]"
report_check scan_clocks [expr {![llength [lsearch -all -glob $chain_faults "* on *"]]}] \
    "one clock per chain, chains 0 to [expr {$scan_chain_count - 1}] on [lsort -unique $scan_chain_clocks]"
report_check scan_flops [expr {!$off_chain && !$plain_flops && [dict size $on_chain] > 0}] \
    "[dict size $on_chain] flops on chains, $off_chain off chain, $plain_flops without scan, $spare_flops spare flops apart"

# Check routing layers
# Signals may use M1 to M7 only, and M8 and M9 carry the supplies.
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $signal_layer_top] getRoutingLevel]
set allowed_top [[$tech findLayer M7] getRoutingLevel]
set high_signals 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $allowed_top} {
            incr high_signals
        }
    }
}
set mesh_found {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $mesh_layers} {
                lappend mesh_found [$layer getName]
            }
        }
    }
}
set mesh_found [lsort -unique $mesh_found]
report_check routing_layers [expr {$top_level <= $allowed_top && !$high_signals && $mesh_found eq [lsort $mesh_layers]}] \
    "signals $signal_layer_bottom to $signal_layer_top, $high_signals signal shapes above M7, supply mesh on $mesh_found"

# Check the SLVT share
set slvt 0
foreach inst $cells {
    if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
set share [expr {double($slvt) / [llength $cells]}]
report_check slvt_share [expr {$share <= $slvt_share_max}] \
    [format "%d of %d cells, %.1f%% (at most %.0f%%)" $slvt [llength $cells] [expr {100 * $share}] [expr {100 * $slvt_share_max}]]

# Give the verdict
if {$failures} {
    puts "check: $failures checks failed"
    exit 1
}
puts "check: every check passed"
exit 0
