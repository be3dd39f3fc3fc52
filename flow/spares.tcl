# Spare cells for dse

# Tell spare cells from the design's own
proc is_spare {inst} {
    string match spare_* [$inst getName]
}

# Find the grid points that spare clusters take
# Points lie on a square grid over the core. A point inside a macro and its
# halo, or outside the rows of the L, is left out.
proc spare_points {block pitch halo} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set step [expr {round($pitch * $dbu)}]
    set margin [expr {round($halo * $dbu)}]
    set rows {}
    foreach row [$block getRows] {
        lappend rows [$row getBBox]
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set points {}
    for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
        for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
            set in_row 0
            foreach box $rows {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    set in_row 1
                    break
                }
            }
            if {!$in_row} {
                continue
            }
            set on_macro 0
            foreach box $macros {
                if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin \
                        && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
                    set on_macro 1
                    break
                }
            }
            if {!$on_macro} {
                lappend points [list $x $y]
            }
        }
    }
    return $points
}

# Place the spare clusters
# Each cluster has its own tie cell, which holds every input low. Outputs
# stay free. The flop's clock pin joins the clock port net, so the tree
# builder gives it a leaf like any register; gates and ties are kept from
# repair and removal at once, the flop after the tree.
proc place_spare_cells {block pitch halo mix tie_master clock_port} {
    set db [ord::get_db]
    set clock_net [[$block findBTerm $clock_port] getNet]
    if {$clock_net eq "NULL"} {
        error "spares: no net on $clock_port"
    }
    set points [spare_points $block $pitch $halo]
    set index 0
    set spares 0
    foreach point $points {
        lassign $point x y
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${index}_tie]
        set tie_net [odb::dbNet_create $block spare_${index}_low]
        [$tie findITerm L] connect $tie_net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set_dont_touch [get_cells [$tie getName]]
        foreach {master_name count} $mix {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no master $master_name"
            }
            set kind [string tolower [lindex [split $master_name _] 0]]
            for {set copy 0} {$copy < $count} {incr copy} {
                set inst [odb::dbInst_create $block $master spare_${index}_${kind}_$copy]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                        continue
                    }
                    if {[$mterm getName] eq "CLK"} {
                        $iterm connect $clock_net
                    } else {
                        $iterm connect $tie_net
                    }
                }
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                if {![is_flop $inst]} {
                    set_dont_touch [get_cells [$inst getName]]
                }
                incr spares
            }
        }
        set_dont_touch [get_nets [$tie_net getName]]
        incr index
    }
    puts "spares: $index clusters of $spares spare cells on a $pitch um grid"
}

# Keep the spare flops
proc keep_spare_flops {block} {
    set kept 0
    foreach inst [$block getInsts] {
        if {[is_spare $inst] && [is_flop $inst]} {
            set_dont_touch [get_cells [$inst getName]]
            incr kept
        }
    }
    puts "spares: $kept spare flops kept from repair"
}
