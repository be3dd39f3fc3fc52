# Clock tree for dse

source flow/setup.tcl
source flow/config_layout.tcl
source flow/scan.tcl
source flow/clock_branches.tcl

set start_time [clock seconds]
set placed [stage_input PLACE_DB $build_root/place/$design.odb]
set constraints [stage_input DSE_SDC constraints/dse_func.sdc]
set out_dir [stage_input STAGE_DIR $build_root/cts]
file mkdir $out_dir
set_thread_count $layout_threads

# Read placed design
read_layout_views
read_db $placed
set_dont_use $dont_use_cells
protect_port_nets
read_constraints $constraints
set_layout_parasitics
set_routing_layers -signal ${signal_layer_bottom}-${signal_layer_top} -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Disconnect macro clock pins
# The tree builder would put the macros on a tree of their own, clocked
# apart from the registers that read and write them.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm $macro_clock_pin]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "cts: macro [$inst getName] has no clock net"
    }
    dict set macro_clocks $inst [$net getName]
    $pin disconnect
}
puts "cts: [dict size $macro_clocks] macro clock pins taken off the tree"

# Build the tree
clock_tree_synthesis -root_buf $clock_root_buffer -tree_buf $clock_tree_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_sink_cluster_size -sink_clustering_max_diameter $clock_sink_cluster_diameter \
    {*}$clock_skew_options -apply_ndr none
report_cts -out_file $out_dir/cts.rpt

# Find the tree's leaf nets
# A leaf net drives register clock pins and comes from the clock port
# through buffers alone, so it is not behind a clock gate.
proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]]}]
}

proc ungated_leaf_nets {net} {
    set leaves {}
    set register_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_register_clock $iterm]} {
            incr register_loads
        } elseif {[string match BUF* [$master getName]]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend leaves {*}[ungated_leaf_nets [$output getNet]]
            }
        }
    }
    if {$register_loads} {
        lappend leaves $net
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Hang macros on the register tree
# Each macro gets a buffer of its own beside its clock pin, fed from the net
# some levels above the nearest leaf buffer. Its 25 fF pin would slow a
# shared leaf net and every register on it. The earlier edge gives the macro
# inputs their 50 ps of hold from the registers that drive them, and the
# read path from the macro more time.
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
dict for {inst clock_name} $macro_clocks {
    set leaves [ungated_leaf_nets [$block findNet $clock_name]]
    if {![llength $leaves]} {
        error "cts: no leaf net of $clock_name for [$inst getName]"
    }
    set pin [$inst findITerm $macro_clock_pin]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        set driver [net_driver $leaf]
        if {$driver eq ""} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set tap [[[$best getInst] findITerm A] getNet]
    for {set level 1} {$level < $macro_clock_lead_levels} {incr level} {
        set driver [net_driver $tap]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set tap [[[$driver getInst] findITerm A] getNet]
    }
    set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]
    set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_${name}]
    set net [odb::dbNet_create $block clknet_${name}]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked by %s from %s, %d levels above leaf %s" [$inst getName] [$buffer getName] \
        [$tap getName] $level [[$best getInst] getName]]
}

# Give each clock port a buffer
# A clock with few registers may be left without a tree, which the
# sign-off clock check refuses.
foreach clock_port [get_ports {clk cfg_clk}] {
    set net [$block findNet [get_full_name $clock_port]]
    set direct 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            incr direct
        }
    }
    if {$direct} {
        insert_buffer -buffer_cell $clock_tree_buffer -net [$net getName] \
            -buffer_name [$net getName]_root -net_name [$net getName]_root
        puts "cts: [$net getName] drove $direct loads directly, buffered"
    }
}

# Balance the configuration tree
# Configuration and core registers exchange data in one core cycle, so the
# shorter cfg_clk tree is delayed at its root to the core tree's mean arrival
# at the slow corner. Otherwise every crossing needs hold buffers.
set ::clock_tree_built 1
estimate_parasitics -placement
set core_mean [mean_clock_arrival clk $corner_slow]
set step $clock_balance_step
for {set added 0} {$added < $clock_balance_limit} {incr added} {
    set config_mean [mean_clock_arrival cfg_clk $corner_slow]
    set gap [expr {$core_mean - $config_mean}]
    if {$gap < $step / 2.0} {
        break
    }
    insert_buffer -buffer_cell $clock_delay_buffer -net cfg_clk -buffer_name cfg_clk_delay -net_name cfg_clk_delay
    estimate_parasitics -placement
    set step [expr {[mean_clock_arrival cfg_clk $corner_slow] - $config_mean}]
}
puts [format "cts: cfg_clk delayed by %d buffers, mean arrival %.1f ps against %.1f ps for clk" \
    $added [mean_clock_arrival cfg_clk $corner_slow] $core_mean]

# Clock the read-return registers early
# The lead and its limit follow the port register skew bar of the period.
set port_skew_bar [expr {$port_skew_share * [get_property [get_clocks clk] period]}]
set early_branch_lead [expr {$port_skew_bar - $early_branch_lead_below_bar}]
set early_branch_limit [expr {$port_skew_bar - $early_branch_limit_below_bar}]
puts [format "cts: read-return branch lead %.2f ps, limit %.2f ps, against a port skew bar of %.2f ps" \
    $early_branch_lead $early_branch_limit $port_skew_bar]
foreach gate [port_clock_gates $block $early_branch_ports] {
    advance_clock_gate $block $gate clk $early_branch_lead $early_branch_limit $early_branch_buffer $early_branch_reach
}

# Stitch the chains along the tree
restitch_scan_chains $block

# Keep the spare flops now that they have a clock
source flow/spares.tcl
keep_spare_flops $block

# Give the upper tree nets the double rule
# Upper nets drive only tree buffers and clock gates. The nets at the
# registers keep the default rule so that the pins stay reachable.
create_ndr -name $clock_rule_name -width $clock_rule_width -spacing $clock_rule_spacing
set ruled 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set upper 1
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [is_register_clock $iterm]} {
            set upper 0
        }
    }
    if {$upper && $loads} {
        assign_ndr -ndr $clock_rule_name -net [$net getName]
        incr ruled
    }
}
puts "cts: $ruled upper clock nets on rule $clock_rule_name"

# Collect the scan enable loads
# Buffers and inverter pairs that earlier repair put on the net are taken
# out, and their loads go back to the port net. Repair may take a clock
# inverter (CKINVDC) for one of a pair. A load behind an odd count
# of inverters would need the inverted enable, which no cell here takes.
set enable_net [$block findNet $scan_enable_port]
set enable_loads {}
set old_buffers {}
set pending [list $enable_net 0]
while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master_name kind]} {
            lappend old_buffers $inst
            lappend pending [[$inst findITerm Y] getNet] [expr {$kind in {INV CKINV} ? !$inverted : $inverted}]
        } elseif {$inverted} {
            error "cts: [$inst getName] takes the inverted scan enable"
        } else {
            lappend enable_loads $iterm
        }
    }
}
foreach inst $old_buffers {
    set output_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}
foreach iterm $enable_loads {
    $iterm disconnect
}
puts "cts: scan enable has [llength $enable_loads] loads, [llength $old_buffers] old buffers removed"

# Split a group in two along its longer side
# Returns groups of at most size points, each point {x y payload}.
proc split_points {points size} {
    if {[llength $points] <= $size} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_points [lrange $sorted 0 $half-1] $size] [split_points [lrange $sorted $half end] $size]]
}

# Drive each group from a new buffer at its centre
proc buffer_groups {block groups master_name prefix} {
    set master [[ord::get_db] findMaster $master_name]
    set drivers {}
    set index 0
    foreach group $groups {
        set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
        set inst [odb::dbInst_create $block $master ${prefix}_$index]
        set net [odb::dbNet_create $block ${prefix}_net_$index]
        [$inst findITerm Y] connect $net
        foreach point $group {
            [lindex $point 2] connect $net
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend drivers [list $x $y [$inst findITerm A]]
        incr index
    }
    return $drivers
}

# Build the scan enable tree
# Leaves take compact groups of loads, and each level above takes groups of
# the level below until one root buffer remains, which the port drives.
set points {}
foreach iterm $enable_loads {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
}
set drivers [buffer_groups $block [split_points $points $scan_enable_leaf_loads] $scan_enable_buffer scan_enable_leaf]
puts "cts: scan enable level 0 has [llength $drivers] buffers"
set level 1
while {[llength $drivers] > 1} {
    set groups [split_points $drivers $scan_enable_group]
    set drivers [buffer_groups $block $groups $scan_enable_trunk_buffer scan_enable_level${level}]
    puts "cts: scan enable level $level has [llength $drivers] buffers"
    incr level
}
[lindex $drivers 0 2] connect $enable_net
global_connect

# Legalize the new cells
detailed_placement
check_placement -verbose

# Time port budgets on the tree
# The constraints measure the mean register arrival once the tree is built,
# so they are read again before any repair.
estimate_parasitics -placement
reread_constraints $constraints
estimate_parasitics -placement
report_clock_skew -setup > $out_dir/skew_tree.rpt
report_clock_latency > $out_dir/latency_tree.rpt
foreach corner $layout_corners {
    foreach clock {clk cfg_clk} {
        lassign [register_arrivals $clock $corner] least mean largest
        puts [format "cts: %s tree at %s reaches the registers from %.1f to %.1f ps, mean %.1f ps" \
            $clock $corner $least $largest $mean]
    }
}

# Clock the snoop registers late
# The snoop address reaches the stale flags and cmd_valid through the window
# compare, the longest port path. Its budget counts from the mean register
# arrival, and the tree clocks these registers near the mean, so each is
# moved later by one or two buffers of its own, as far as the paths it
# launches allow. The stage stops if that takes any of them past the port
# register skew bar.
set core_mean [mean_clock_arrival clk $corner_slow]
set late_groups [dict create]
foreach path [find_timing_paths -from [get_ports $late_branch_ports] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $late_branch_window] {
    set register [[get_property $path endpoint] instance]
    set clock_pin [get_pins -quiet -of_objects $register -filter "name == CLK"]
    if {[llength $clock_pin] != 1} {
        continue
    }
    set launched [find_timing_paths -from $register -path_delay max]
    set room [expr {[llength $launched] ? [get_property [lindex $launched 0] slack] : 1e9}]
    if {$room > $late_branch_room} {
        set levels [expr {$room > 2 * $late_branch_room ? 2 : 1}]
        dict lappend late_groups [get_full_name [get_nets -of_objects $clock_pin]] [list $clock_pin $levels]
    }
}
set late_pins {}
dict for {net entries} $late_groups {
    set pins {}
    set second {}
    foreach entry $entries {
        lassign $entry pin levels
        lappend pins $pin
        if {$levels == 2} {
            lappend second $pin
        }
    }
    insert_buffer -buffer_cell $late_branch_buffer -load_pins $pins -buffer_name ${net}_late -net_name ${net}_late
    if {[llength $second]} {
        insert_buffer -buffer_cell $late_branch_buffer -load_pins $second -buffer_name ${net}_later -net_name ${net}_later
    }
    lappend late_pins {*}$pins
}
estimate_parasitics -placement
if {[llength $late_pins]} {
    set latest [tcl::mathfunc::max {*}[pin_arrivals $late_pins clk $corner_slow]]
    puts [format "cts: %d snoop registers on %d leaf nets clocked late, the latest %.1f ps after the mean" \
        [llength $late_pins] [dict size $late_groups] [expr {$latest - $core_mean}]]
    if {$latest - $core_mean > $port_skew_bar} {
        error [format "cts: a snoop register is %.1f ps after the mean, past the %.2f ps bar" [expr {$latest - $core_mean}] $port_skew_bar]
    }
} else {
    puts "cts: no snoop register clocked late"
}

# Repair drive, setup and hold
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_buffer_limit {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_connect
check_supply_pins cts
estimate_parasitics -placement

# Report macro clock arrival
file delete $out_dir/macro_clock.rpt
foreach pin [get_pins -hierarchical */$macro_clock_pin] {
    if {[get_property [$pin instance] ref_name] in $macro_masters} {
        foreach corner $layout_corners {
            report_arrival -scene $corner $pin >> $out_dir/macro_clock.rpt
        }
    }
}

# Report the stage
report_stage cts $out_dir $block $start_time
report_design_area

# Save the clocked design
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
write_sdc $out_dir/$design.sdc
puts "cts: saved $out_dir/$design.odb"
