# Pin placement for dse

# Find ports by pattern
proc ports_matching {block pattern} {
    set found {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^(?:$pattern)\$" [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    return $found
}

# Sort bus bits by index
proc bits_in_order {names} {
    set keyed {}
    foreach name $names {
        set index 0
        regexp {\[([0-9]+)\]$} $name -> index
        lappend keyed [list $index $name]
    }
    return [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
}

# Snap a coordinate to a layer's track
proc snap_to_track {layer_name coordinate axis} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$axis eq "x"} {
        set lines [$grid getGridX]
    } else {
        set lines [$grid getGridY]
    }
    set target [expr {round($coordinate * $dbu)}]
    set first [lindex $lines 0]
    set pitch [expr {[lindex $lines 1] - $first}]
    set snapped [expr {$first + round(double($target - $first) / $pitch) * $pitch}]
    return [expr {double($snapped) / $dbu}]
}

# Give a pin its layer's own width
proc layer_width {layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    return [expr {double([$layer getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Spread pins along a horizontal edge
# A pin is centred on its location, so it is moved inward by half its depth
# to lie inside the die. Pins rotate over the vertical layers, so neighbours on one layer sit several
# pitches apart.
proc spread_on_horizontal_edge {names x_start x_end y inward} {
    global horizontal_edge_layers pin_depth notch_pin_setback
    set count [llength $names]
    if {!$count} {
        return
    }
    set step [expr {($x_end - $x_start) / $count}]
    set index 0
    foreach name $names {
        set layer [lindex $horizontal_edge_layers [expr {$index % [llength $horizontal_edge_layers]}]]
        set x [snap_to_track $layer [expr {$x_start + ($index + 0.5) * $step}] x]
        set centre [expr {$y + $inward * ($pin_depth / 2.0 + ($inward < 0 ? $notch_pin_setback : 0.0))}]
        place_pin -pin_name $name -layer $layer -location [list $x $centre] -pin_size [list [layer_width $layer] $pin_depth]
        incr index
    }
}

# Spread pins along a vertical edge
# An edge that faces inward stands back by the notch's setback unless the
# caller gives its own, as the die's right edge does with none.
proc spread_on_vertical_edge {names y_start y_end x inward {setback ""}} {
    global vertical_edge_layers pin_depth notch_pin_setback
    if {$setback eq ""} {
        set setback $notch_pin_setback
    }
    set count [llength $names]
    if {!$count} {
        return
    }
    set step [expr {($y_end - $y_start) / $count}]
    set index 0
    foreach name $names {
        set layer [lindex $vertical_edge_layers [expr {$index % [llength $vertical_edge_layers]}]]
        set y [snap_to_track $layer [expr {$y_start + ($index + 0.5) * $step}] y]
        set centre [expr {$x + $inward * ($pin_depth / 2.0 + ($inward < 0 ? $setback : 0.0))}]
        place_pin -pin_name $name -layer $layer -location [list $centre $y] -pin_size [list $pin_depth [layer_width $layer]]
        incr index
    }
}

set pin_block [ord::get_db_block]
set all_ports [lmap bterm [$pin_block getBTerms] { $bterm getName }]

# Order the bottom edge by device
# Each device's 32 read-return bits lie beside its 32 write-data bits. Devices
# 0 to 9 and then the spare lane fill the left half, devices 10 to 19 the right.
set read_bits [bits_in_order [ports_matching $pin_block {rr_data\[[0-9]+\]}]]
set write_bits [bits_in_order [ports_matching $pin_block {wd_data\[[0-9]+\]}]]
set device_count [expr {[llength $read_bits] / 32}]
set spare [expr {$device_count - 1}]
set half_devices [expr {$spare / 2}]
proc device_pins {device} {
    global read_bits write_bits
    set first [expr {32 * $device}]
    set last [expr {$first + 31}]
    return [concat [lrange $read_bits $first $last] [lrange $write_bits $first $last]]
}
set bottom_left {}
for {set device 0} {$device < $half_devices} {incr device} {
    lappend bottom_left {*}[device_pins $device]
}
lappend bottom_left {*}[device_pins $spare]
lappend bottom_left {*}[ports_matching $pin_block {rr_valid}] {*}[bits_in_order [ports_matching $pin_block {rr_tag\[[0-9]+\]}]]
set bottom_right [concat [ports_matching $pin_block {wd_valid|wd_ready}] [bits_in_order [ports_matching $pin_block {wd_tag\[[0-9]+\]}]]]
for {set device $half_devices} {$device < $spare} {incr device} {
    lappend bottom_right {*}[device_pins $device]
}

# Place the bottom edge
# The clocks sit at the middle, where the two halves of the beat meet.
set edge_start [expr {$core_margin + 1.0}]
set edge_end [expr {$width - $core_margin - 1.0}]
spread_on_horizontal_edge $bottom_left $edge_start [expr {$half_width - $clock_pin_gap}] 0 1
spread_on_horizontal_edge $bottom_right [expr {$half_width + $clock_pin_gap}] $edge_end 0 1
set clock_x $half_width
foreach clock [ports_matching $pin_block {clk|cfg_clk}] {
    set x [snap_to_track [lindex $horizontal_edge_layers 1] $clock_x x]
    place_pin -pin_name $clock -layer [lindex $horizontal_edge_layers 1] -location [list $x [expr {$pin_depth / 2.0}]] \
        -pin_size [list [layer_width [lindex $horizontal_edge_layers 1]] $pin_depth]
    set clock_x [expr {$clock_x + 1.0}]
}

if {$outline_shape eq "rect"} {
    # Place the command and snoop pins on the right edge
    # They stand on the die edge itself, so they need no setback. The
    # configuration port is centred on the band under the macro row.
    set command_pins [concat [lsort -dictionary [ports_matching $pin_block {cmd_.*}]] \
        [lsort -dictionary [ports_matching $pin_block {snp_.*}]]]
    spread_on_vertical_edge $command_pins [expr {$right_pins_centre - $right_pins_span / 2.0}] \
        [expr {$right_pins_centre + $right_pins_span / 2.0}] $width -1 0.0
    set config_centre $config_pins_centre
} else {
    # Place command pins on the notch floor
    # They sit between the inner corner and the first macro of the right row.
    set command_pins [ports_matching $pin_block {cmd_.*}]
    set command_end [expr {$half_width + $right_row_offset}]
    spread_on_horizontal_edge [lsort -dictionary $command_pins] [expr {$half_width + 1.0}] $command_end $half_height -1

    # Place snoop pins on the notch wall
    # The configuration port sits at half height, beside the register file.
    set snoop_pins [ports_matching $pin_block {snp_.*}]
    set snoop_end [expr {$half_height + 2.0 + [llength $snoop_pins] * $side_pin_pitch}]
    spread_on_vertical_edge [lsort -dictionary $snoop_pins] [expr {$half_height + 1.0}] $snoop_end $half_width -1
    set config_centre $half_height
}

# Place the left edge
# Scan and the core reset run low beside the bottom strip. The configuration
# port is centred where the outline's settings put it.
set scan_pins [concat [ports_matching $pin_block {rst_n|scan_en}] \
    [bits_in_order [ports_matching $pin_block {scan_in\[[0-9]+\]}]] \
    [bits_in_order [ports_matching $pin_block {scan_out\[[0-9]+\]}]]]
set config_pins [lsort -dictionary [ports_matching $pin_block {cfg_.*}]]
set config_pins [lsearch -all -inline -not -exact $config_pins cfg_clk]
set scan_end [expr {$core_margin + 1.0 + [llength $scan_pins] * $side_pin_pitch}]
spread_on_vertical_edge $scan_pins [expr {$core_margin + 1.0}] $scan_end 0 1
set config_start [expr {$config_centre - [llength $config_pins] * $side_pin_pitch / 2.0}]
set config_end [expr {$config_centre + [llength $config_pins] * $side_pin_pitch / 2.0}]
if {$config_start < $scan_end} {
    error [format "pins: configuration pins from %.2f um overlap the scan pins up to %.2f um" $config_start $scan_end]
}
spread_on_vertical_edge $config_pins $config_start $config_end 0 1

# Check that every port has a place
foreach bterm [$pin_block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: port [$bterm getName] has no place"
    }
}
puts "pins: placed [llength $all_ports] ports"
