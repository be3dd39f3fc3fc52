# Routing congestion picture and bottom-edge pin access for dse

source flow/setup.tcl

set layout [stage_input PICTURE_DEF $build_root/place/$design.def]
set picture [stage_input PICTURE_PNG [file rootname $layout]_congestion.png]
set report_file [stage_input CONGESTION_REPORT [file rootname $layout]_congestion.txt]
set edge_depth [stage_input EDGE_DEPTH_UM 5.0]
if {![file exists $layout]} {
    error "congestion: missing layout $layout"
}

# Read the placed layout and route it globally
# The router takes the flow's signal layers, as the placement stage's own
# estimate does, and is let finish with overflow so that the map shows it.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set_routing_layers -signal ${signal_layer_bottom}-${signal_layer_top}
utl::teeStringBegin
global_route -allow_congestion -verbose
set messages [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $messages -> usage horizontal vertical total]} {
    error "congestion: no congestion table in the global route log"
}

# Measure pin access along the bottom edge
# The step of the read-return and write-data pins is read on each half of
# the edge, beside the clocks at the middle.
set halves [dict create left {} right {}]
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] != 0 || [$bterm getName] in {clk cfg_clk}} {
        continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    dict lappend halves [expr {$x < $width / 2.0 ? "left" : "right"}] $x
}
set report [open $report_file w]
puts $report [format "global route usage %.2f%%, overflow %d (horizontal %d, vertical %d)" $usage $total $horizontal $vertical]
foreach half {left right} {
    set xs [lsort -real [dict get $halves $half]]
    if {[llength $xs] < 2} {
        error "congestion: fewer than two bottom pins on the $half half"
    }
    set span [expr {[lindex $xs end] - [lindex $xs 0]}]
    set step [expr {$span / ([llength $xs] - 1)}]
    puts $report [format "bottom %s half: %d pins over %.1f um, step %.3f um" $half [llength $xs] $span $step]
}
close $report
puts "congestion: [join [split [string trim [exec cat $report_file]] \n] {; }]"

# Save the congestion map
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
file delete -force $picture
save_image -area [list 0 0 $width $height] -width [stage_input PICTURE_WIDTH 800] $picture
if {![file exists $picture]} {
    error "congestion: no image written to $picture"
}
puts "congestion: wrote $picture"
