# Scan insertion for dse

# Name a flop's scan twin
proc scan_twin {master_name} {
    global scan_flop_map
    foreach {plain scan} $scan_flop_map {
        if {[regexp "^${plain}_(ASAP7_75t_.*)\$" $master_name -> suffix]} {
            return ${scan}_$suffix
        }
    }
    return ""
}

# Tell flops from other cells
proc is_flop {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}

# Swap every flop for its scan twin
# The scan flops add SE and SI, which swapMaster cannot take, so each twin is a
# new instance wired to the old one's nets. SI is tied to scan_en until the
# chains are stitched after placement.
proc swap_scan_flops {block} {
    global scan_enable_port
    set db [ord::get_db]
    set enable [$block findNet $scan_enable_port]
    if {$enable eq "NULL"} {
        error "scan: no net $scan_enable_port"
    }
    set swapped 0
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} {
            continue
        }
        set name [$inst getName]
        set master_name [[$inst getMaster] getName]
        if {[string match SDF* $master_name]} {
            continue
        }
        set twin [scan_twin $master_name]
        if {$twin eq ""} {
            error "scan: flop $name of $master_name has no scan twin"
        }
        set twin_master [$db findMaster $twin]
        if {$twin_master eq "NULL"} {
            error "scan: no master $twin"
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $twin_master $name]
        dict for {pin net} $nets {
            set iterm [$scan_inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "scan: $twin has no pin $pin"
            }
            $iterm connect $net
        }
        [$scan_inst findITerm SE] connect $enable
        [$scan_inst findITerm SI] connect $enable
        incr swapped
    }
    puts "scan: swapped $swapped flops for scan flops"
}

# Join the clock gates' test enables to scan_en
# Gates that synthesis adds for register enables come with their test enable
# tied low. Tied low, the registers behind them would get no clock in shift.
proc join_gate_test_enables {block} {
    global scan_enable_port
    set enable [$block findNet $scan_enable_port]
    set joined 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set test [$inst findITerm SE]
        set net [$test getNet]
        if {$net ne "NULL" && [$net getName] eq [$enable getName]} {
            continue
        }
        if {$net ne "NULL"} {
            set drivers {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers [[[$iterm getInst] getMaster] getName]
                }
            }
            if {[llength [$net getBTerms]] || [llength $drivers] != 1 || ![string match TIELO* [lindex $drivers 0]]} {
                error "scan: [$inst getName] takes its test enable from [$net getName], neither scan_en nor a tie"
            }
            $test disconnect
            remove_unloaded_net $net
        }
        $test connect $enable
        incr joined
    }
    puts "scan: $joined clock gate test enables joined to $scan_enable_port"
}

# Trace a clock pin to its port
# Buffers, inverters and clock gates are followed through their clock input.
proc clock_port_of {iterm} {
    set seen {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        if {[$net getName] in $seen} {
            return ""
        }
        lappend seen [$net getName]
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set source [$driver getInst]
        set input [$source findITerm CLK]
        if {$input eq "NULL"} {
            set input [$source findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Group scan flops by clock
proc scan_flops_by_clock {block} {
    set groups {}
    foreach inst [$block getInsts] {
        if {![is_flop $inst] || [string match spare_* [$inst getName]]} {
            continue
        }
        if {![string match SDF* [[$inst getMaster] getName]]} {
            error "scan: flop [$inst getName] is no scan flop"
        }
        set clock [clock_port_of [$inst findITerm CLK]]
        if {$clock eq ""} {
            error "scan: no clock port found for [$inst getName]"
        }
        dict lappend groups $clock $inst
    }
    return $groups
}

# Order flops along a snake
# Flops are cut into bands across the short side and walked left to right and
# back, so each link of a chain is short.
proc snake_order {insts band_height} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int($y / $band_height)}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Stitch chains by location
# Chains of one clock share its flops in equal runs of the snake. A chain's
# head takes scan_in, each flop's QN feeds the next SI, and the tail drives
# scan_out in place of the tie that held it low.
proc stitch_scan_chains {block} {
    global scan_chain_count scan_chain_clocks
    set dbu [$block getDbUnitsPerMicron]
    set groups [scan_flops_by_clock $block]
    dict for {clock flops} $groups {
        if {$clock ni $scan_chain_clocks} {
            error "scan: [llength $flops] flops on clock $clock, which has no chain"
        }
    }
    if {[llength $scan_chain_clocks] != $scan_chain_count} {
        error "scan: $scan_chain_count chains but [llength $scan_chain_clocks] chain clocks"
    }
    set band [expr {round(10.0 * $dbu)}]
    foreach clock [lsort -unique $scan_chain_clocks] {
        set chains {}
        for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
            if {[lindex $scan_chain_clocks $chain] eq $clock} {
                lappend chains $chain
            }
        }
        if {![dict exists $groups $clock]} {
            error "scan: no flops on clock $clock for chains $chains"
        }
        set ordered [snake_order [dict get $groups $clock] $band]
        set total [llength $ordered]
        set count [llength $chains]
        for {set slot 0} {$slot < $count} {incr slot} {
            set first [expr {$slot * $total / $count}]
            set last [expr {($slot + 1) * $total / $count - 1}]
            stitch_chain $block [lindex $chains $slot] [lrange $ordered $first $last]
        }
    }
}

# Remove a net that nothing reads
# Its drivers go too when they have one output, and so on back through their
# inputs. A driver with several outputs stays.
proc remove_unloaded_net {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach driver $drivers {
        set outputs 0
        foreach pin [$driver getITerms] {
            if {[$pin isOutputSignal]} {
                incr outputs
            }
        }
        if {$outputs > 1} {
            return
        }
    }
    set inputs {}
    foreach driver $drivers {
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unloaded_net $input
    }
}

# Stitch one chain
proc stitch_chain {block chain flops} {
    if {![llength $flops]} {
        error "scan: chain $chain has no flops"
    }
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan: no ports for chain $chain"
    }
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $previous
    }
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$flop findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[$flop getId]"]
            $qn connect $previous
        }
    }

    # Free scan_out from its tie
    # Synthesis drives the unstitched outputs from a tie, often through a
    # buffer, and that logic is removed once nothing else reads it.
    set tied [$out_port getNet]
    if {$tied ne "NULL"} {
        $out_port disconnect
        remove_unloaded_net $tied
    }

    # Give scan_out a net of its own
    # A QN net that already reaches logic gets a port net of the chain's name,
    # driven by a buffer, so the port name stays on its own net.
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $out_port connect $out_net
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $flops end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain holds [llength $flops] flops"
}

# Name a flop's clock branch
# The branch is the first clock gate met on the way up the tree, or the
# clock port where no gate lies between.
proc clock_branch_of {iterm} {
    set net [$iterm getNet]
    set seen {}
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        if {[$net getName] in $seen} {
            return ""
        }
        lappend seen [$net getName]
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set source [$driver getInst]
        if {[string match ICG* [[$source getMaster] getName]]} {
            return [$source getName]
        }
        set input [$source findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Find the net that a chain starts on
# The scan input may reach the first flop through port and repair buffers.
proc chain_head_net {block chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan: chain $chain has no scan_in net"
    }
    set net [$port getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    error "scan: no scan input found behind scan_in\[$chain\]"
}

# Order the flops of one clock by branch
# Flops of one gated branch run together, and within a branch the flops of
# one leaf net, so that most links join flops of one leaf buffer. Branches,
# leaves and flops each follow a snake by location.
proc branch_order {flops band_height} {
    set branches {}
    foreach flop $flops {
        set clock_pin [$flop findITerm CLK]
        set branch [clock_branch_of $clock_pin]
        if {$branch eq ""} {
            error "scan: no clock branch found for [$flop getName]"
        }
        dict lappend branches $branch [list [[$clock_pin getNet] getName] $flop]
    }
    set branch_points {}
    dict for {branch members} $branches {
        set leaves {}
        foreach member $members {
            dict lappend leaves [lindex $member 0] [lindex $member 1]
        }
        set leaf_points {}
        dict for {leaf leaf_flops} $leaves {
            lappend leaf_points [centre_point $leaf_flops [snake_order $leaf_flops $band_height]]
        }
        set ordered {}
        foreach point [snake_points $leaf_points $band_height] {
            lappend ordered {*}[lindex $point 2]
        }
        lappend branch_points [centre_point $ordered $ordered]
    }
    set ordered {}
    foreach point [snake_points $branch_points $band_height] {
        lappend ordered {*}[lindex $point 2]
    }
    puts "scan: [llength $ordered] flops in [dict size $branches] clock branches"
    return $ordered
}

proc centre_point {insts payload} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $insts]
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $payload]
}

proc snake_points {points band_height} {
    set keyed {}
    foreach point $points {
        lassign $point x y
        set band [expr {int($y / $band_height)}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $point]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Stitch the chains again along the clock tree
# Each chain keeps its scan ports, port buffers and output buffer. Links
# that repair buffered are taken out with their buffers, and every flop's
# scan input is joined again in branch order.
proc restitch_scan_chains {block} {
    global scan_chain_count scan_chain_clocks
    set dbu [$block getDbUnitsPerMicron]
    set heads {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        lappend heads [chain_head_net $block $chain]
        if {[$block findInst scan_out_buffer_$chain] eq "NULL"} {
            error "scan: chain $chain has no output buffer"
        }
    }
    set groups [scan_flops_by_clock $block]
    set old_nets {}
    dict for {clock flops} $groups {
        foreach flop $flops {
            set si [$flop findITerm SI]
            if {[$si getNet] ne "NULL"} {
                dict set old_nets [[$si getNet] getName] 1
            }
            $si disconnect
        }
    }
    set band [expr {round(10.0 * $dbu)}]
    foreach clock [lsort -unique $scan_chain_clocks] {
        set chains {}
        for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
            if {[lindex $scan_chain_clocks $chain] eq $clock} {
                lappend chains $chain
            }
        }
        set ordered [branch_order [dict get $groups $clock] $band]
        set total [llength $ordered]
        set count [llength $chains]
        for {set slot 0} {$slot < $count} {incr slot} {
            set chain [lindex $chains $slot]
            set first [expr {$slot * $total / $count}]
            set last [expr {($slot + 1) * $total / $count - 1}]
            set previous [lindex $heads $chain]
            foreach flop [lrange $ordered $first $last] {
                [$flop findITerm SI] connect $previous
                set previous [[$flop findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    error "scan: [$flop getName] has no QN net"
                }
            }
            set buffer [$block findInst scan_out_buffer_$chain]
            set input [$buffer findITerm A]
            $input disconnect
            $input connect $previous
            lassign [[lindex $ordered $last] getLocation] x y
            $buffer setLocation $x $y
            puts "scan: chain $chain holds [expr {$last - $first + 1}] flops in branch order"
        }
    }
    set removed 0
    foreach name [dict keys $old_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {!$loads && ![llength [$net getBTerms]]} {
            remove_unloaded_net $net
            incr removed
        }
    }
    puts "scan: $removed unread scan links taken out with their buffers"
}
