# Hand-off views for dse

source flow/setup.tcl
source flow/config_layout.tcl

set final_db [stage_input FINAL_DB $build_root/final/$design.odb]
set constraints [stage_input DSE_SDC constraints/dse_func.sdc]
set out_dir [stage_input STAGE_DIR $build_root/views]
set view_session [stage_input VIEW_SESSION layout]
set view_corner [stage_input VIEW_CORNER ""]
set view_mode [stage_input VIEW_MODE func]
# A grade other than the one the layout was built to gets constraints files
# of its own, named with its core period (dse_941_func_SS.sdc); empty for
# the build grade, whose files keep the names dse_MODE_CORNER.sdc.
set view_grade [stage_input VIEW_GRADE ""]
# Grades that a shift file serves, for its header
set view_shift_grades [stage_input VIEW_SHIFT_GRADES ""]
file mkdir $out_dir
set_thread_count [stage_input VIEW_THREADS $layout_threads]

# Name the session
# A session writes one kind of view. The layout session writes the layout,
# netlist and parasitics views, a timing session one corner's timing view,
# and a constraints session one mode's constraints for one corner.
switch -- $view_session {
    layout {
        set session layout
    }
    timing {
        if {$view_corner eq ""} {
            error "views: a timing session needs VIEW_CORNER"
        }
        set session $view_corner
    }
    constraints {
        if {$view_corner eq "" || $view_mode ni {func shift}} {
            error "views: a constraints session needs VIEW_CORNER and VIEW_MODE func or shift"
        }
        if {$view_grade ne "" && ($view_mode ne "func" || ![string is digit $view_grade])} {
            error "views: a grade's own constraints are functional and named by a period in ps, not $view_grade $view_mode"
        }
        set session [join [concat $view_grade [list $view_mode $view_corner]] -]
    }
    default {
        error "views: unknown session kind $view_session"
    }
}
set work_dir $out_dir/work/$session
file mkdir $work_dir

# Read the constraints as one text
# A grade's file reads the common file beside it, by a source line that
# names it from its own folder. That line is replaced by the file it reads,
# so that the lines below can be dropped wherever they stand.
proc constraint_lines {file} {
    set source [open $file]
    set lines [split [read $source] \n]
    close $source
    set expanded {}
    foreach line $lines {
        if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
            lappend expanded {*}[constraint_lines [file join [file dirname $file] $name]]
        } else {
            lappend expanded $line
        }
    }
    return $expanded
}

# Drop the input drivers from the constraints
# A timing view counts the driving cell of the clock port into every arc,
# so the views are written from constraints without set_driving_cell.
set session_constraints $constraints
if {$view_session eq "timing"} {
    set lines [constraint_lines $constraints]
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    if {[llength $kept] == [llength $lines]} {
        error "views: no set_driving_cell line in $constraints"
    }
    set session_constraints $work_dir/[file rootname [file tail $constraints]]_views.sdc
    set target [open $session_constraints w]
    puts $target [join $kept \n]
    close $target
    puts "views: [expr {[llength $lines] - [llength $kept]}] driver lines left out of $session_constraints"
}

# Take the port hold of scan_en out of the shift constraints
# OpenSTA passes no rising edge through the kit's ICG cells while their test
# enable SE is held at 1, because the condition of their falling-only clock
# arc is then true and turns off the default arc. A chip that read the shift
# view with the kit's libraries would find every register behind a clock
# gate untimed. The view therefore holds the registers' scan enable pins and
# leaves SE of the clock gates free, so the timer passes the clock through
# each gate, as the gate does in shift.
if {$view_session eq "constraints" && $view_mode eq "shift"} {
    set port_hold {^\s*set_case_analysis\s+1\s+\[get_ports\s+\{?scan_en\}?\]\s*$}
    set lines [constraint_lines $constraints]
    set kept [lsearch -all -inline -not -regexp $lines $port_hold]
    if {[llength $lines] - [llength $kept] != 1} {
        error "views: $constraints must hold scan_en at 1 on its port in exactly one line"
    }
    set session_constraints $work_dir/[file rootname [file tail $constraints]]_views.sdc
    set target [open $session_constraints w]
    puts $target [join $kept \n]
    close $target
    puts "views: port hold of scan_en left out of $session_constraints"
}

# Read the final design at one corner
# Each corner has a session of its own. With several corners loaded, a
# timing view would take the slow clock-to-output at every corner, and the
# constraints would reference the ports to one corner's clock arrival.
# A constraints session runs in openroad, which reads the final DEF as the
# block's sign-off timing does; the layout tool's database is of a newer
# schema than openroad reads.
if {$view_corner ne ""} {
    read_views $view_corner
} else {
    read_views $corner_slow
}
if {$view_session eq "constraints"} {
    read_def [stage_input FINAL_DEF [file rootname $final_db].def]
} else {
    read_db $final_db
}
set ::clock_tree_built 1

# Read the parasitics view
# A constraints session times the design on the SPEF that the layout
# session wrote, read before the constraints so that each port delay is
# referenced to the register nearest this corner's mean clock arrival on
# the extracted tree, and read again after them, since a load set after
# the parasitics is not timed until they are read again.
set parasitics $out_dir/$design.spef
if {$view_session eq "constraints"} {
    if {![file exists $parasitics] || ![file size $parasitics]} {
        error "views: no parasitics view $parasitics; the layout session writes it"
    }
    read_spef $parasitics
}

# Hold scan_en at the registers
# The value that scan_en gives each load is read with the port held, and the
# walk follows the buffers of the scan enable tree. The constant is set
# ahead of the constraints, so the port delays count from the mean arrival
# of every register, gated or not. Every load that the walk does not hold
# is the test enable of a clock gate.
set gates {}
if {$view_session eq "constraints" && $view_mode eq "shift"} {
    set scan_enable [get_ports scan_en]
    set_case_analysis 1 $scan_enable
    set held {}
    set nets [list [get_nets scan_en]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [[$pin instance] liberty_cell]
            if {[$cell is_buffer] || [$cell is_inverter]} {
                lappend nets [get_nets -of_objects [get_pins -of_objects [$pin instance] -filter "direction == output"]]
            } elseif {[string match ICG* [get_name $cell]]} {
                lappend gates $pin
            } else {
                dict lappend held [sta::pin_sim_logic_value $pin] $pin
            }
        }
    }
    unset_case_analysis $scan_enable
    if {![dict size $held]} {
        error "views: scan_en reaches no load other than clock gates"
    }
    dict for {value pins} $held {
        if {$value ni {0 1}} {
            error "views: scan_en leaves [llength $pins] loads unknown, first [get_full_name [lindex $pins 0]]"
        }
        set_case_analysis $value $pins
        puts "views: scan_en held at $value on [llength $pins] loads"
    }
}
read_constraints $session_constraints

# Leave the scan enable untimed in shift
# Shift mode holds scan_en at 1, so no edge travels from it in that mode,
# and the block's shift timing has no path from it. With the hold moved to
# the registers' pins, the port would drive the clock gates' test enables
# as data, the only loads that the walk above left free. The false path
# takes those paths out again, so the view times what the block's shift
# timing does.
if {$view_session eq "constraints" && $view_mode eq "shift"} {
    set_false_path -from $scan_enable
    puts "views: no path from scan_en is timed; it reaches [llength $gates] clock gate test enables"
}

# Extract as the routed stages do
# The layout session extracts with the kit's via resistance and keeps the
# parasitics as the SPEF view. A timing session extracts the same way, and
# the constraints are read again once the parasitics are in, so that port
# delays count from the mean clock arrival of the extracted tree. A
# constraints session reads the SPEF view again instead.
if {$view_session eq "layout"} {
    set_layout_parasitics
    extract_for_timing $out_dir $session_constraints
} elseif {$view_session eq "timing"} {
    set_layout_parasitics
    extract_for_timing $work_dir $session_constraints
} else {
    read_spef $parasitics
    puts [format "views: %s at %s: worst setup slack %.1f ps, worst hold slack %.1f ps" \
        $view_mode $view_corner [worst_slack -max] [worst_slack -min]]
}

# Write the timing view of the corner
# The view's setup and hold arcs keep the constraints' derates, and its
# clock-to-output arcs do not, so a chip that derates cell delays as the
# block does reads the same port timing as the block's own. A view written by
# openroad from the same DEF, parasitics and constraints differed from the
# block's flat timing by up to 31 ps on every port (outputs 28 ps slower at
# SS), against 1 ps here on all but the ports that doc/integration.rst lists,
# so the layout tool writes it.
if {$view_session eq "timing"} {
    file delete $work_dir/$design.spef
    set library $out_dir/${design}_$view_corner.lib
    file delete $library
    write_timing_model -library_name ${design}_$view_corner $library
    puts "views: wrote $library"
}

# Write the constraints of the mode at the corner
# The port delays name the reference register chosen at this corner, so
# each corner has a file of its own. write_sdc keeps no comment, so the
# file's header and the reasons for the shift view's pin holds and false
# path are put in after it is written.
if {$view_session eq "constraints"} {
    set file_mode [join [concat $view_grade [list $view_mode]] _]
    set mode_constraints $out_dir/${design}_${file_mode}_$view_corner.sdc
    file delete $mode_constraints
    write_sdc $mode_constraints
    set source [open $mode_constraints]
    set lines [split [read $source] \n]
    close $source
    set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [join $lines \n]]]
    if {![llength $references]} {
        error "views: $mode_constraints references no port delay to a register"
    }
    if {$view_grade ne "" && abs([get_property [get_clocks clk] period] - $view_grade) > 0.01} {
        error "views: $constraints gives clk [get_property [get_clocks clk] period] ps, not the grade's $view_grade ps"
    }
    set periods [lmap clock {clk cfg_clk} { format "%s %g ps" $clock [get_property [get_clocks $clock] period] }]
    set header [list \
        "# Constraints of dse in $view_mode mode at the $view_corner corner: [join $periods {, }]" \
        "# Read with the netlist dse.v, its parasitics dse.spef and the kit's" \
        "# $view_corner timing libraries. Each port delay counts from the clock's" \
        "# arrival at the register nearest the mean arrival of its clock at this" \
        "# corner, which -reference_pin names; the files of the other corners name" \
        "# the register chosen at theirs. A chip that reads the block as a model" \
        "# takes its port timing from the Liberty views instead, which hold no" \
        "# register of the block." \
        "# Written from the final layout by flow/views.tcl."]
    if {$view_mode eq "shift" && $view_shift_grades ne ""} {
        lappend header "# Shift timing does not depend on the functional clock, so this file" \
            "# serves every grade of the block: $view_shift_grades."
    }
    set lines [linsert $lines 0 {*}$header]
    if {$view_mode eq "shift"} {
        set held_gates [llength [lmap pin $gates { expr {[sta::pin_sim_logic_value $pin] in {0 1} ? $pin : [continue]} }]]
        if {$held_gates} {
            error "views: $held_gates clock gate test enables are held in shift mode"
        }
        puts "views: [llength $gates] clock gate test enables left free"
        set first [lsearch -regexp $lines {^set_case_analysis\s}]
        if {$first < 0} {
            error "views: no case analysis in $mode_constraints"
        }
        set lines [linsert $lines $first \
            "# Hold scan shift at the scan enable pins" \
            "# The block's shift constraints hold the scan_en port at 1. Here the" \
            "# scan enable pins of the registers are held instead, and the test" \
            "# enables (SE) of the ICG clock gates are left free. OpenSTA passes no" \
            "# rising clock edge through an ICG cell whose SE is held at 1, which" \
            "# would leave every register behind a clock gate untimed."]
        # write_sdc may break the exception over continued lines
        set false_path -1
        foreach index [lsearch -all -regexp $lines {^set_false_path\M}] {
            if {[string match "*scan_en*" [join [lrange $lines $index [expr {$index + 3}]]]]} {
                set false_path $index
                break
            }
        }
        if {$false_path < 0} {
            error "views: no false path from scan_en in $mode_constraints"
        }
        set lines [linsert $lines $false_path \
            "# Leave the scan enable untimed in shift" \
            "# Shift holds scan_en at 1, so no edge leaves it in this mode, and the" \
            "# block's shift timing holds the port and times no path from it. With" \
            "# the hold on the register pins, the port reaches only the clock gates'" \
            "# test enables as data; this takes those paths out again."]
    }
    set target [open $mode_constraints w]
    puts -nonewline $target [join $lines \n]
    close $target
    puts "views: wrote $mode_constraints with [llength $references] reference registers"
}

# Split a rectilinear outline into rectangles
# The outline is cut into horizontal bands at every corner, and each band
# keeps the spans that lie inside it.
proc outline_rectangles {points} {
    set ys [lsort -real -unique [lmap point $points { lindex $point 1 }]]
    set count [llength $points]
    set rectangles {}
    foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
        set middle [expr {($bottom + $top) / 2.0}]
        set crossings {}
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $points $index] x1 y1
            lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
            if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
                lappend crossings $x1
            }
        }
        foreach {left right} [lsort -real $crossings] {
            lappend rectangles [list $left $bottom $right $top]
        }
    }
    return $rectangles
}

# Test two rectangles for a shared area
proc overlaps {first second} {
    lassign $first ax1 ay1 ax2 ay2
    lassign $second bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# Cut one rectangle out of another
# The remainder is returned as up to four rectangles: below, above, left and
# right of the hole.
proc subtract_rectangle {rectangle hole} {
    if {![overlaps $rectangle $hole]} {
        return [list $rectangle]
    }
    lassign $rectangle x1 y1 x2 y2
    lassign $hole hx1 hy1 hx2 hy2
    set pieces {}
    if {$hy1 > $y1} {
        lappend pieces [list $x1 $y1 $x2 $hy1]
    }
    if {$hy2 < $y2} {
        lappend pieces [list $x1 $hy2 $x2 $y2]
    }
    set low [expr {max($y1, $hy1)}]
    set high [expr {min($y2, $hy2)}]
    if {$hx1 > $x1} {
        lappend pieces [list $x1 $low $hx1 $high]
    }
    if {$hx2 < $x2} {
        lappend pieces [list $hx2 $low $x2 $high]
    }
    return $pieces
}

# Find the strip from a pin to the outline
# The strip runs from the pin shape to the nearest outline edge that faces
# it across the pin's full width. It is empty for a pin on the edge.
proc pin_strip {shape points} {
    lassign $shape x1 y1 x2 y2
    set count [llength $points]
    set best {}
    set nearest Inf
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $points $index] ex1 ey1
        lassign [lindex $points [expr {($index + 1) % $count}]] ex2 ey2
        if {$ey1 == $ey2 && min($ex1, $ex2) <= $x1 && max($ex1, $ex2) >= $x2} {
            if {$ey1 <= $y1 && $y1 - $ey1 < $nearest} {
                set nearest [expr {$y1 - $ey1}]
                set best [list $x1 $ey1 $x2 $y1]
            }
            if {$ey1 >= $y2 && $ey1 - $y2 < $nearest} {
                set nearest [expr {$ey1 - $y2}]
                set best [list $x1 $y2 $x2 $ey1]
            }
        }
        if {$ex1 == $ex2 && min($ey1, $ey2) <= $y1 && max($ey1, $ey2) >= $y2} {
            if {$ex1 <= $x1 && $x1 - $ex1 < $nearest} {
                set nearest [expr {$x1 - $ex1}]
                set best [list $ex1 $y1 $x1 $y2]
            }
            if {$ex1 >= $x2 && $ex1 - $x2 < $nearest} {
                set nearest [expr {$ex1 - $x2}]
                set best [list $x2 $y1 $ex1 $y2]
            }
        }
    }
    return [list $nearest $best]
}

# List the openings for every signal pin
# Each opening covers the pin and its strip, widened by the layer's minimum
# spacing, so that a wire of the pin's width can enter it. The block's own
# spacing rules keep every other net at least that far from the pin.
# Returns dictionaries from layer to openings and to widened strips, and
# stops on a pin that stands further than the reach from the outline.
proc pin_openings {block points reach} {
    set microns [$block getDbUnitsPerMicron]
    set openings {}
    set strips {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set spacing [expr {double([[$box getTechLayer] getSpacing]) / $microns}]
                set shape [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    expr {double($value) / $microns}
                }]
                lassign [pin_strip $shape $points] distance strip
                if {$distance > $reach} {
                    error "views: pin [$bterm getName] stands $distance um from the outline"
                }
                set area $shape
                if {$distance > 0} {
                    lassign $shape x1 y1 x2 y2
                    lassign $strip sx1 sy1 sx2 sy2
                    set area [list [expr {min($x1, $sx1)}] [expr {min($y1, $sy1)}] [expr {max($x2, $sx2)}] [expr {max($y2, $sy2)}]]
                    if {$sx1 == $x1 && $sx2 == $x2} {
                        set widened [list [expr {$sx1 - $spacing}] $sy1 [expr {$sx2 + $spacing}] $sy2]
                    } else {
                        set widened [list $sx1 [expr {$sy1 - $spacing}] $sx2 [expr {$sy2 + $spacing}]]
                    }
                    dict lappend strips $layer $widened
                }
                lassign $area x1 y1 x2 y2
                dict lappend openings $layer [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] \
                    [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
            }
        }
    }
    return [list $openings $strips]
}

# Check that no strip crosses a shape of the block
# The abstract written without growth holds every shape of the block other
# than the pins, so a strip that meets one of them would open a way into
# the block's own wiring.
proc check_strips {exact_lef strips} {
    set bounds {}
    dict for {layer layer_strips} $strips {
        set xs [concat [lmap strip $layer_strips { lindex $strip 0 }] [lmap strip $layer_strips { lindex $strip 2 }]]
        set ys [concat [lmap strip $layer_strips { lindex $strip 1 }] [lmap strip $layer_strips { lindex $strip 3 }]]
        dict set bounds $layer [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
    set source [open $exact_lef]
    set inside 0
    set layer ""
    set crossed 0
    while {[gets $source line] >= 0} {
        if {!$inside} {
            set inside [regexp {^\s*OBS\s*$} $line]
            continue
        }
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            continue
        }
        if {![dict exists $strips $layer] || ![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
            continue
        }
        lassign [dict get $bounds $layer] bx1 by1 bx2 by2
        if {$x1 >= $bx2 || $bx1 >= $x2 || $y1 >= $by2 || $by1 >= $y2} {
            continue
        }
        foreach strip [dict get $strips $layer] {
            if {[overlaps [list $x1 $y1 $x2 $y2] $strip]} {
                puts "views: strip $strip on $layer crosses a shape of the block"
                incr crossed
            }
        }
    }
    close $source
    if {$crossed} {
        error "views: $crossed pin strips cross shapes of the block"
    }
}

# Shape the abstract's obstructions
# The abstract obstructs the whole bounding box, so the notch that the
# channel scheduler owns would be closed on every layer. It also lays its
# obstructions over the pins, and the command and snoop pins stand back
# from the notch edge, so a router outside could reach none of them. Each
# obstruction is cut back to the L, since no shape of the block lies outside
# it, and each pin's shape and its strip to the edge are cut out of the
# obstructions on the pin's layer. The rectangle is its own bounding box, so
# there the cut-back keeps every obstruction whole. Its pins, the command and
# snoop pins on the right edge among them, stand on the die edge and need no
# strip, and each gets the same opening as the L's bottom and left pins.
proc shape_obstructions {lef outline openings} {
    set source [open $lef]
    set lines [split [read $source] \n]
    close $source
    set kept {}
    set inside 0
    set layer ""
    set pending ""
    set before 0
    set after 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
            set inside 0
        }
        if {!$inside} {
            lappend kept $line
            continue
        }
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set pending $line
            continue
        }
        if {[regexp {^\s*POLYGON\s} $line]} {
            error "views: the abstract has an obstruction polygon, which the clip does not take"
        }
        if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
            lappend kept $line
            continue
        }
        incr before
        set pieces {}
        foreach piece $outline {
            lassign $piece left bottom right top
            set clipped [list [expr {max($x1, $left)}] [expr {max($y1, $bottom)}] \
                [expr {min($x2, $right)}] [expr {min($y2, $top)}]]
            if {[lindex $clipped 0] < [lindex $clipped 2] && [lindex $clipped 1] < [lindex $clipped 3]} {
                lappend pieces $clipped
            }
        }
        if {[dict exists $openings $layer]} {
            set holes {}
            foreach hole [dict get $openings $layer] {
                lassign $hole hx1 hy1 hx2 hy2
                if {$hx1 < $x2 && $x1 < $hx2 && $hy1 < $y2 && $y1 < $hy2} {
                    lappend holes $hole
                }
            }
            foreach hole $holes {
                set remaining {}
                foreach piece $pieces {
                    lappend remaining {*}[subtract_rectangle $piece $hole]
                }
                set pieces $remaining
            }
        }
        if {[llength $pieces] && $pending ne ""} {
            lappend kept $pending
            set pending ""
        }
        foreach piece $pieces {
            lappend kept [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
            incr after
        }
    }
    set target [open $lef w]
    puts -nonewline $target [join $kept \n]
    close $target
    puts "views: $before obstructions clipped to the outline and opened at the pins, as $after"
}

# Write the LEF abstract
# Pins may stand up to 1 um inside the outline. The abstract written without
# growth holds the block's shapes and serves only to check the pin strips.
if {$view_session eq "layout"} {
    set block [ord::get_db_block]
    set microns [$block getDbUnitsPerMicron]
    set outline_points [lmap point [[$block getDieAreaPolygon] getPoints] {
        lmap value $point { expr {double($value) / $microns} }
    }]
    lassign [pin_openings $block $outline_points 1.0] openings strips
    write_abstract_lef -bloat_factor 0 $work_dir/exact.lef
    check_strips $work_dir/exact.lef $strips
    file delete $work_dir/exact.lef
    puts "views: [llength [concat {*}[dict values $strips]]] pin strips cross no shape of the block"
    write_abstract_lef $out_dir/$design.lef
    shape_obstructions $out_dir/$design.lef [outline_rectangles $outline_points] $openings
}

# Write the netlist
# Fill and tap cells are left out. They join only the supplies, which the
# netlist does not carry, and have no timing view.
if {$view_session eq "layout"} {
    write_verilog -remove_cells [concat $filler_cells [list $tap_master]] $out_dir/$design.v
    foreach view [list $design.lef $design.v $design.spef] {
        if {![file exists $out_dir/$view] || ![file size $out_dir/$view]} {
            error "views: $out_dir/$view is missing or empty"
        }
        puts "views: wrote $out_dir/$view"
    }
}
