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

# Route the changed nets
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $detail_route_iterations \
    -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1
set report [open $out_dir/drc.rpt]
set drc_count [llength [regexp -all -inline -line {^\s*violation type} [read $report]]]
close $report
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
report_stage eco_metal $out_dir $block $start_time [list drc $drc_count antenna $antenna_nets \
    spare [$spare getName] changed_nets [llength $changed_nets]]
