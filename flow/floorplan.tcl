# Floorplan for dse

source flow/setup.tcl
source flow/scan.tcl

set netlist [stage_input DSE_NETLIST $netlist_default]
set constraints [stage_input DSE_SDC constraints/dse_func.sdc]
set out_dir [stage_input STAGE_DIR $build_root/floorplan]
file mkdir $out_dir

# Read design
read_views $corner_slow
read_verilog $netlist
link_design $design
set_dont_use $dont_use_cells
read_constraints $constraints
check_constraints floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find macros by master
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $macro_masters} {
        lappend macros $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "floorplan: [$inst getName] is a block of master $master, not in the macro list"
    }
}
if {[llength $macros] % 2} {
    error "floorplan: [llength $macros] macros do not split into two rows"
}
puts "floorplan: [llength $macros] macros of $macro_masters"

# Order macros by their index
# The index is the last bracketed number in the instance name, or else the
# last number that ends a name segment.
proc macro_index {name} {
    if {[regexp {.*\[([0-9]+)\\?\]} $name -> index]} {
        return $index
    }
    if {[regexp {.*_([0-9]+)(?:[./]|$)} $name -> index]} {
        return $index
    }
    error "floorplan: no index in macro name $name"
}
set indexed {}
foreach inst $macros {
    lappend indexed [list [macro_index [$inst getName]] $inst]
}
set indexed [lsort -integer -index 0 $indexed]
set indices [lmap entry $indexed { lindex $entry 0 }]
set expected {}
for {set index 0} {$index < [llength $macros]} {incr index} {
    lappend expected $index
}
if {$indices ne $expected} {
    error "floorplan: macro indices $indices are not 0 to [expr {[llength $macros] - 1}]"
}
set macros [lmap entry $indexed { lindex $entry 1 }]

# Add up the area to place
# Flops are counted at their scan twin's size, since they are swapped right
# after the floorplan and the outline must hold the scan netlist.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set twin [scan_twin $name]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set needed_area [expr {($cell_area + $macro_area) / $utilization}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core needs %.0f um2 at %.0f%%" \
    $cell_area $macro_area $needed_area [expr {100 * $utilization}]]

if {$outline_shape eq "rect"} {
    # Find the site's size
    proc site_size {name} {
        global dbu
        foreach lib [[ord::get_db] getLibs] {
            set found [$lib findSite $name]
            if {$found ne "NULL"} {
                return [list [expr {double([$found getWidth]) / $dbu}] [expr {double([$found getHeight]) / $dbu}]]
            }
        }
        error "floorplan: no site $name"
    }

    # Check that the rectangle holds the netlist
    # The die is a whole number of sites and rows, and the core is the die inset
    # by the margin.
    lassign [site_size $site] site_width row_height
    set width [expr {$die_sites * $site_width}]
    set height [expr {$die_rows * $row_height}]
    set m $core_margin
    set core_area [expr {($width - 2 * $m) * ($height - 2 * $m)}]
    if {$core_area < $needed_area} {
        error [format "floorplan: the rectangle's core of %.0f um2 is smaller than the %.0f um2 needed" $core_area $needed_area]
    }
    set half_width [expr {$width / 2.0}]
    set half_height [expr {$height / 2.0}]
    puts [format "floorplan: outline %.3f x %.3f um (%.1f um2), core %.0f um2, utilization %.1f%%" \
        $width $height [expr {$width * $height}] $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

    # Draw the die and core
    initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list $m $m [expr {$width - $m}] [expr {$height - $m}]] -site $site
    source $platform_dir/openRoad/make_tracks.tcl

    # Place the macro row
    # Pairs stand mirrored (MY, channel, R0) along the core's top edge, each
    # channel centred as the settings give. The row is lowered to the 48 nm grid
    # so that the macro pins lie on the M4 tracks.
    set macro_width [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]
    set macro_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $dbu}]
    if {[llength $macros] != 2 * [llength $macro_channel_centres]} {
        error "floorplan: [llength $macros] macros for [llength $macro_channel_centres] channels"
    }
    set row_y [expr {floor(($height - $m - $macro_height - $macro_row_drop) / $macro_grid + 1e-6) * $macro_grid}]
    proc place_one_macro {inst x y orientation} {
        if {[catch {place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact} message]} {
            error [format "floorplan: macro %s cannot be placed at %.3f %.3f %s (%s)" [$inst getName] $x $y $orientation $message]
        }
        $inst setPlacementStatus FIRM
        puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
    }
    set row_end [expr {$m - $macro_gap}]
    set pair 0
    foreach centre $macro_channel_centres {
        set left [expr {ceil(($centre - $channel_width / 2.0 - $macro_width) / $site_width - 1e-6) * $site_width}]
        set right [expr {ceil(($centre + $channel_width / 2.0) / $site_width - 1e-6) * $site_width}]
        if {$left < $row_end + $macro_gap - 1e-6} {
            error [format "floorplan: pair %d starts at %.3f um, before %.3f um" $pair $left [expr {$row_end + $macro_gap}]]
        }
        place_one_macro [lindex $macros [expr {2 * $pair}]] $left $row_y MY
        place_one_macro [lindex $macros [expr {2 * $pair + 1}]] $right $row_y R0
        set row_end [expr {$right + $macro_width}]
        incr pair
    }
    if {$row_end > $width - $m + 1e-6} {
        error [format "floorplan: the macro row ends at %.2f um, past the core edge at %.2f um" $row_end [expr {$width - $m}]]
    }
} else {
    # Check that the frozen L holds the netlist
    # The core is the L inset by the margin.
    proc core_l_area {height} {
        global outline_aspect core_margin
        set width [expr {$outline_aspect * $height}]
        set inner [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin)}]
        return [expr {$inner - $width * $height / 4.0}]
    }
    set height $outline_height
    if {[core_l_area $height] < $needed_area} {
        error [format "floorplan: the frozen L of %.0f um2 is smaller than the %.0f um2 needed" [core_l_area $height] $needed_area]
    }
    set width [expr {$outline_aspect * $height}]
    set half_width [expr {$width / 2.0}]
    set half_height [expr {$height / 2.0}]
    set m $core_margin
    set core_area [core_l_area $height]
    puts [format "floorplan: outline %.2f x %.2f um, arms %.2f um deep, core L %.0f um2, utilization %.1f%%" \
        $width $height $half_height $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

    # Draw the die and core
    set die_outline [list 0 0 $width 0 $width $half_height $half_width $half_height $half_width $height 0 $height]
    set core_outline [list $m $m [expr {$width - $m}] $m [expr {$width - $m}] [expr {$half_height - $m}] \
        [expr {$half_width - $m}] [expr {$half_height - $m}] [expr {$half_width - $m}] [expr {$height - $m}] \
        $m [expr {$height - $m}]]
    initialize_floorplan -die_area $die_outline -core_area $core_outline -site $site
    source $platform_dir/openRoad/make_tracks.tcl

    # Place macro rows
    # Each row runs along its arm's far edge. Pairs stand mirrored so that their
    # pin edges face one shared channel.
    set macro_width [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]
    set macro_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $dbu}]
    set row_size [expr {[llength $macros] / 2}]
    set left_top [expr {$height - $m}]
    set right_top [expr {$half_height - $m}]
    set left_start [expr {$m + $left_row_offset}]
    set right_start [expr {$half_width - $m + $right_row_offset}]

    proc place_macro_row {row_macros pattern start top} {
        global macro_width macro_height site_width
        set x $start

        # Put the macro's pins on the M4 tracks
        # The macro's M4 pins land on the tracks only when its origin lies on the
        # 48 nm track grid, so the row is lowered to that grid.
        set y [expr {floor(($top - $macro_height) / $::macro_grid + 1e-6) * $::macro_grid}]
        foreach step $pattern {
            if {$step eq "channel"} {
                set x [expr {$x + $::channel_width}]
                continue
            }
            set row_macros [lassign $row_macros inst]
            if {$inst eq ""} {
                error "floorplan: pattern $pattern has more macros than the row"
            }
            set snapped [expr {ceil($x / $site_width - 1e-6) * $site_width}]
            if {[catch {place_macro -macro_name [$inst getName] -location [list $snapped $y] -orientation $step -exact} message]} {
                error [format "floorplan: macro %s cannot be placed at %.3f %.3f %s (%s)" [$inst getName] $snapped $y $step $message]
            }
            $inst setPlacementStatus FIRM
            puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] $snapped $y $step]
            set x [expr {$snapped + $macro_width + $::macro_gap}]
        }
        if {[llength $row_macros]} {
            error "floorplan: pattern $pattern leaves [llength $row_macros] macros unplaced"
        }
        return $x
    }
    set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
    set left_end [place_macro_row [lrange $macros 0 $row_size-1] $left_row_pattern $left_start $left_top]
    set right_end [place_macro_row [lrange $macros $row_size end] $right_row_pattern $right_start $right_top]

    # Check that the rows fit their arms
    if {$left_end > $half_width - $m + 1e-6} {
        error [format "floorplan: left row ends at %.2f um, past the notch at %.2f um" $left_end [expr {$half_width - $m}]]
    }
    if {$right_end > $width - $m + 1e-6} {
        error [format "floorplan: right row ends at %.2f um, past the core edge at %.2f um" $right_end [expr {$width - $m}]]
    }
}

# Stop on an illegal or overlapping macro
# A macro corner must lie in the core: the rectangle, or the L without its notch.
proc inside_core {x y} {
    global width height half_width half_height core_margin
    set m $core_margin
    if {$x < $m - 1e-6 || $x > $width - $m + 1e-6 || $y < $m - 1e-6 || $y > $height - $m + 1e-6} {
        return 0
    }
    if {$::outline_shape eq "rect"} {
        return 1
    }
    return [expr {$x <= $half_width - $m + 1e-6 || $y <= $half_height - $m + 1e-6}]
}
foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] \
                && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            error "floorplan: macro [$inst getName] overlaps [$other getName]"
        }
    }
    foreach x [list [$box xMin] [$box xMax]] {
        foreach y [list [$box yMin] [$box yMax]] {
            if {![inside_core [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]} {
                error "floorplan: macro [$inst getName] lies outside the core"
            }
        }
    }
}

# Keep cells off the macro edges
foreach inst $macros {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap flops for scan flops
swap_scan_flops $block
join_gate_test_enables $block

# Place pins
source flow/pins.tcl

# Build the power grid
source flow/pdn.tcl

# Save the floorplan
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
puts "floorplan: saved $out_dir/$design.odb"
