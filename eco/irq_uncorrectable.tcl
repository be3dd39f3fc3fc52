# Uncorrectable-line interrupt ECO for dse

source flow/setup.tcl
source flow/config_layout.tcl
source flow/scan.tcl

set start_time [clock seconds]
set start_db [stage_input START_DB build/release_1.1/source/build/dse/final/$design.odb]
set constraints [stage_input DSE_SDC constraints/dse_func.sdc]
set out_dir [stage_input STAGE_DIR $build_root/eco_1.2/metal]
file mkdir $out_dir
set_thread_count $layout_threads

# Read the release 1.1 layout
read_layout_views
read_db $start_db
set ::clock_tree_built 1
read_constraints $constraints
set_layout_parasitics
set_routing_layers -signal ${signal_layer_bottom}-${signal_layer_top} -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note every V3 cut of release 1.1
# The change keeps off V3 (see the blockage below), and each cut that is
# there already keeps room to stay where it is.
set m3 [[ord::get_db_tech] findLayer M3]
set v3_cuts {}
proc via_from {via layer} {
    return [expr {$via ne "NULL" && [$via getBottomLayer] eq $layer}]
}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $shape_iterator begin $wire
        while {[$shape_iterator next $shape]} {
            if {[$shape isVia] && ([via_from [$shape getTechVia] $m3] || [via_from [$shape getVia] $m3])} {
                lappend v3_cuts [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    foreach special_wire [$net getSWires] {
        foreach box [$special_wire getWires] {
            if {[$box isVia] && ([via_from [$box getTechVia] $m3] || [via_from [$box getBlockVia] $m3])} {
                lappend v3_cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
puts "eco: [llength $v3_cuts] V3 cuts in release 1.1"

# Read an instance name without the escapes of its brackets
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Name a pin for the log
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Find the one driver of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: net [$net getName] has no driving cell"
}

# Follow buffers back to the driving register
# Returns the register's instance, or NULL where the net comes from logic.
proc register_behind {net} {
    while {1} {
        set inst [[net_driver $net] getInst]
        set master [[$inst getMaster] getName]
        if {[is_flop $inst]} {
            return $inst
        }
        if {![string match BUF* $master]} {
            return NULL
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Find the interrupt register and its next-state gate
# Bit 1 of IRQ_STATUS keeps its value unless a clear of bit 1 lands, and is
# set by the set term. Synthesis gave it one gate of the form
# (set | q) & (set | ~mask | ~pulse) & rst_n, with the set term on A1 and B1.
set status_flops [lmap inst [$block getInsts] {
    if {![string match {u_control.u_core_status.irq_status\[1\]*} [plain_name $inst]]} continue
    set inst
}]
if {[llength $status_flops] != 1} {
    error "eco: expected one register for bit 1 of irq_status, found [llength $status_flops]"
}
set status_flop [lindex $status_flops 0]
set next_state_gate [[net_driver [[$status_flop findITerm D] getNet]] getInst]
if {![string match OA331* [[$next_state_gate getMaster] getName]]} {
    error "eco: [$next_state_gate getName] is no OA331 gate"
}
set set_net [[$next_state_gate findITerm A1] getNet]
if {[[$next_state_gate findITerm B1] getNet] ne $set_net} {
    error "eco: A1 and B1 of [$next_state_gate getName] differ"
}
puts "eco: [$status_flop getName] takes its next state from [$next_state_gate getName], set term [$set_net getName]"

# Split the set term into the push condition and the full flag
# The set term is the log's push condition and'ed with the log not full,
# which comes from the count's top bit through buffers. Release 1.2 takes
# the push condition alone.
set push_gate [[net_driver $set_net] getInst]
if {![string match AND3* [[$push_gate getMaster] getName]]} {
    error "eco: the set term's driver [$push_gate getName] is no AND3 gate"
}
set push_factors {}
set full_inputs {}
foreach pin {A B C} {
    set net [[$push_gate findITerm $pin] getNet]
    set register [register_behind $net]
    if {$register ne "NULL" && [string match {u_control.u_core_status.u_log.count\[4\]*} [plain_name $register]]} {
        lappend full_inputs $net
    } else {
        lappend push_factors $net
    }
}
if {[llength $full_inputs] != 1 || [llength $push_factors] != 2} {
    error "eco: [$push_gate getName] does not split into the full flag and two push factors"
}
puts "eco: push condition is [[lindex $push_factors 0] getName] and [[lindex $push_factors 1] getName]; [[lindex $full_inputs 0] getName] is the log not full"

# Pick the spare gate
# An AO22 with its B pair held low is an AND of its A pair, so one spare
# makes the push condition. The nearest free AO22 to the next-state gate
# takes it, and its B pair stays on the cluster's tie.
set gate_box [$next_state_gate getBBox]
set gate_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
set gate_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]
set spare NULL
set spare_distance 0
foreach inst [$block getInsts] {
    if {![string match spare_*_ao22x1_* [$inst getName]]} {
        continue
    }
    if {[[$inst findITerm Y] getNet] ne "NULL"} {
        continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $gate_x) + abs(([$box yMin] + [$box yMax]) / 2 - $gate_y)}]
    if {$spare eq "NULL" || $distance < $spare_distance} {
        set spare $inst
        set spare_distance $distance
    }
}
if {$spare eq "NULL"} {
    error "eco: no free AO22 spare"
}
set tie_net [[$spare findITerm A1] getNet]
foreach pin {A1 A2 B1 B2} {
    if {[[$spare findITerm $pin] getNet] ne $tie_net || ![string match spare_*_low [$tie_net getName]]} {
        error "eco: [$spare getName]/$pin is not on its cluster's tie"
    }
}
puts [format "eco: %s, %.1f um from %s, takes the push condition" [$spare getName] \
    [expr {double($spare_distance) / $dbu}] [$next_state_gate getName]]

# Rewrite a net's wire without its V1 cuts on some pins
# The tie's wire has a V1 cut on each spare input that leaves it. Those cuts
# would touch the inputs' new nets, and the router would then reroute the
# whole tie around the spare, its V3 cuts and M4 wire included. Without the
# cuts, the rest of the tie stays as it was. The router wrote every path of
# the wire on its own, so a path is dropped whole.
proc drop_pin_cuts {net boxes} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set paths {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$opcode == $::odb::dbWireDecoder_PATH} {
            lappend paths [list [list path [$decoder getLayer] [$decoder getWireType]]]
            continue
        } elseif {[llength $paths] == 0} {
            error "eco: wire of [$net getName] does not start with a path"
        } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
            set step [list point {*}[$decoder getPoint]]
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            set step [list tech_via [$decoder getTechVia]]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            set step [list via [$decoder getVia]]
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
            set step [list rect {*}[$decoder getRect]]
        } else {
            error "eco: wire of [$net getName] has opcode $opcode, which the rewrite does not keep"
        }
        lset paths end [linsert [lindex $paths end] end $step]
    }

    # Drop the lone V1 cuts on the pins
    set kept {}
    set dropped 0
    foreach path $paths {
        lassign [lindex $path 1] kind x y
        set on_pin 0
        if {[[lindex $path 0 1] getName] eq "M1" && [llength $path] == 3 && $kind eq "point"
                && [lindex $path 2 0] eq "tech_via"} {
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                    set on_pin 1
                }
            }
        }
        if {$on_pin} {
            incr dropped
        } else {
            lappend kept $path
        }
    }
    if {$dropped != [llength $boxes]} {
        error "eco: found $dropped V1 cuts of [$net getName] on [llength $boxes] pins"
    }

    # Write the wire again
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach path $kept {
        foreach step $path {
            switch [lindex $step 0] {
                path { $encoder newPath [lindex $step 1] [lindex $step 2] }
                point { $encoder addPoint [lindex $step 1] [lindex $step 2] }
                tech_via { $encoder addTechVia [lindex $step 1] }
                via { $encoder addVia [lindex $step 1] }
                rect { $encoder addRect {*}[lrange $step 1 4] }
            }
        }
    }
    $encoder end
    return $dropped
}

# Report the worst paths through some nets
# Setup at the slow corner and hold at the fast one, with the parasitics
# read last. The paths go to the stage's report file as well.
proc net_slacks {when nets report} {
    global corner_slow corner_fast
    foreach net $nets {
        set name [$net getName]
        set figures {}
        foreach {delay corner} [list max $corner_slow min $corner_fast] {
            set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -scenes $corner]
            if {[llength $paths] == 0} {
                error "eco: no $delay path through $name at $corner"
            }
            lappend figures [format %.1f [get_property [lindex $paths 0] slack]]
            set handle [open $report a]
            puts $handle "$when, $delay paths through $name at $corner"
            close $handle
            report_checks -through [get_nets $name] -path_delay $delay -scenes $corner -format full_clock_expanded >> $report
        }
        puts "eco: $when, worst path through $name: setup [lindex $figures 0] ps at $corner_slow, hold [lindex $figures 1] ps at $corner_fast"
    }
}

# Time the nets that the change taps on release 1.1
read_spef [file rootname $start_db].spef
set path_report $out_dir/paths.rpt
file delete $path_report
net_slacks "release 1.1" [list $set_net {*}$push_factors] $path_report

# Rewire in metal
# No cell is added, removed, moved or resized. The nets whose pins change
# keep their wires and get new routing guides. The router then rips up only
# the stretches that no longer reach a pin of their net or that now touch
# another net's pin, and routes what is missing, so the rest of each wire and
# every other net stay as they were. Rerouting these nets whole moved a long
# one's M5 and M6 wires for nothing.
global_route -start_incremental
unset_dont_touch [get_cells [$spare getName]]
unset_dont_touch [get_nets [$tie_net getName]]
set push_net [odb::dbNet_create $block eco_uncorrectable_set]
set changed_nets [list $tie_net $set_net $push_net {*}$push_factors]
set pin_boxes [lmap pin {A1 A2} {
    set box [[$spare findITerm $pin] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
puts "eco: dropped [drop_pin_cuts $tie_net $pin_boxes] V1 cuts of [$tie_net getName] on A1 and A2"
foreach {pin net} [list A1 [lindex $push_factors 0] A2 [lindex $push_factors 1]] {
    set iterm [$spare findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    puts "eco: [pin_name $iterm] moves from [$tie_net getName] to [$net getName]"
}
[$spare findITerm Y] connect $push_net
foreach pin {A1 B1} {
    set iterm [$next_state_gate findITerm $pin]
    $iterm disconnect
    $iterm connect $push_net
    puts "eco: [pin_name $iterm] moves from [$set_net getName] to [$push_net getName]"
}
puts "eco: [llength $changed_nets] nets change pins: [join [lmap net $changed_nets {$net getName}] {, }]"
global_connect
check_supply_pins eco
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# Keep new cuts off V3 near the change
# Left free, the router reached base_move's M4 wire above the spare through
# a new V3 cut, which costs the V3 and M4 masks. A blockage on V3 over the
# spare, the gate and 10 um round them keeps the new connections on M2 and
# M3. It has a hole at each cut of release 1.1, as large as the via and the
# cut spacing of 34 nm, so that a cut can stay but cannot move.
set v3 [[ord::get_db_tech] findLayer V3]
set window_margin [expr {10 * $dbu}]
set spare_box [$spare getBBox]
set window_x1 [expr {min([$spare_box xMin], [$gate_box xMin]) - $window_margin}]
set window_y1 [expr {min([$spare_box yMin], [$gate_box yMin]) - $window_margin}]
set window_x2 [expr {max([$spare_box xMax], [$gate_box xMax]) + $window_margin}]
set window_y2 [expr {max([$spare_box yMax], [$gate_box yMax]) + $window_margin}]
set cut_spacing [expr {round(0.034 * $dbu)}]
set holes {}
foreach cut $v3_cuts {
    lassign $cut x1 y1 x2 y2
    set x1 [expr {$x1 - $cut_spacing}]
    set y1 [expr {$y1 - $cut_spacing}]
    set x2 [expr {$x2 + $cut_spacing}]
    set y2 [expr {$y2 + $cut_spacing}]
    if {$x2 > $window_x1 && $x1 < $window_x2 && $y2 > $window_y1 && $y1 < $window_y2} {
        lappend holes [list $x1 $y1 $x2 $y2]
    }
}

# Cover the window band by band between the holes' edges
set edges [list $window_y1 $window_y2]
foreach hole $holes {
    lassign $hole x1 y1 x2 y2
    lappend edges [expr {max($y1, $window_y1)}] [expr {min($y2, $window_y2)}]
}
set edges [lsort -integer -unique $edges]
set blockages {}
foreach band_low [lrange $edges 0 end-1] band_high [lrange $edges 1 end] {
    set spans {}
    foreach hole $holes {
        lassign $hole x1 y1 x2 y2
        if {$y1 < $band_high && $y2 > $band_low} {
            lappend spans [list [expr {max($x1, $window_x1)}] [expr {min($x2, $window_x2)}]]
        }
    }
    set x $window_x1
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x1 x2
        if {$x1 > $x} {
            lappend blockages [odb::dbObstruction_create $block $v3 $x $band_low $x1 $band_high]
        }
        set x [expr {max($x, $x2)}]
    }
    if {$x < $window_x2} {
        lappend blockages [odb::dbObstruction_create $block $v3 $x $band_low $window_x2 $band_high]
    }
}
puts [format "eco: V3 blocked over %.1f x %.1f um in %d rectangles, round %d cuts of release 1.1" \
    [expr {double($window_x2 - $window_x1) / $dbu}] [expr {double($window_y2 - $window_y1) / $dbu}] \
    [llength $blockages] [llength $holes]]

# Route the changed nets
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $detail_route_iterations \
    -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1
set report [open $out_dir/drc.rpt]
set drc_count [llength [regexp -all -inline -line {^\s*violation type} [read $report]]]
close $report
# Take the blockages off again
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]
puts "eco: $drc_count routing violations, $antenna_nets antenna violations after routing the changed nets"

# Save the changed design
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
write_sdc $out_dir/$design.sdc
puts "eco: saved $out_dir/$design.odb"

# Report the stage
extract_for_timing $out_dir $constraints
net_slacks "release 1.2" [list $push_net {*}$push_factors] $path_report
report_stage eco_metal $out_dir $block $start_time [list drc $drc_count antenna $antenna_nets \
    v3_blockages [llength $blockages] \
    spare [$spare getName] changed_nets [llength $changed_nets]]
