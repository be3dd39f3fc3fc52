# Layout settings for dse

# Corners
# Setup is repaired and reported at the slow corner and hold at both, so
# every stage after placement loads the slow and the fast libraries.
set corner_fast FF
set layout_corners [list $corner_slow $corner_fast]
set layout_threads 8

# Clock tree
# Clock wires are estimated on M5, where the tree's upper nets run, at 19 ohm/um
# against the 51 ohm/um of the default estimate. The upper nets route on M4
# to M7.
set clock_wire_layer M5
set clock_layers M4-M7
set clock_sink_cluster_size 24
set clock_sink_cluster_diameter 30
set clock_max_skew 30

# Tree buffers
# BUFx12f drives the trunk from the clock pins at the middle of the bottom edge
# to the far ends of both arms, about 140 um each way, with edges under 50 ps
# at SS at every stage. BUFx16f takes the root, where the trunk
# splits to the two arms, and the smaller sizes drive the register clusters.
# All are LVT, the main flavour.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_tree_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Take the tree options that only the layout tool has
source tools/layout_options.tcl

# Macro clock buffers
# Each macro takes its clock three levels above the nearest leaf buffer,
# through a BUFx12f of its own that drives the 25 fF clock pin.
set macro_clock_pin clk
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_lead_levels 3

# Early read-return branch
# Input hold at the read-return registers runs from the early clock edge at
# the port reference register to the late edge at the capturing register.
# The two are 35 ps apart at SS and 19 ps at FF for registers at the mean
# arrival, more than the port buffer and its wire leave after the hold time
# and uncertainty. The gate of these registers therefore takes its clock
# ahead of the mean, as far as the port register skew bar allows: 5% of the
# core period at SS. The routed tree gives back about 10 ps of the lead on
# the estimated tree. At 941 ps a branch 43 ps ahead on the estimate put the
# earliest register 49.8 ps ahead on the estimate and 47.7 ps at sign-off,
# against the bar of 47.05 ps, so the limit on the estimate keeps 5 ps below
# the bar and the lead aimed at 2 ps below it (45 and 42 ps at 941 ps, 39.65
# and 36.65 ps at 833 ps). Slower buffer sizes are tried to come nearer the
# lead within the limit. The clock tree stage sets both from the period.
set port_skew_share 0.05
set early_branch_ports {rr_valid rr_tag[*] rr_data[*]}
set early_branch_lead_below_bar 2
set early_branch_limit_below_bar 5
set early_branch_buffer {BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set early_branch_reach 150

# Clock the snoop registers late
# Registers that the snoop ports reach within late_branch_window ps of a miss
# get one buffer of their own on their leaf net if the paths they launch have
# late_branch_room ps, and a second one if they have twice that. The buffers
# take them past the mean by less than the port register skew bar.
set late_branch_ports {snp_valid snp_addr[*]}
set late_branch_window 20
set late_branch_room 25
set late_branch_buffer BUFx4f_ASAP7_75t_L

# Delay of the configuration tree
set clock_delay_buffer BUFx4f_ASAP7_75t_L
set clock_balance_step 15.0
set clock_balance_limit 10

# Rule for the tree's upper nets
set clock_rule_name clock_double
set clock_rule_width *2
set clock_rule_spacing *2

# Scan enable tree
# The loads are halved by location until each leaf buffer has a compact
# group, and the levels above take groups of four buffers.
set scan_enable_buffer BUFx4f_ASAP7_75t_L
set scan_enable_trunk_buffer BUFx12f_ASAP7_75t_L
set scan_enable_leaf_loads 32
set scan_enable_group 4

# Repair after the tree
set cts_setup_margin 10
set cts_hold_margin 5
set hold_buffer_limit 20

# Global route
set route_overflow_limit 0
set route_setup_margin 5
set route_hold_margin 5

# Detailed route
set detail_route_iterations 64
set antenna_margin 10

# Routed repair
# With the sign-off extractor and the port delays counted from the extracted
# tree's mean arrival, the flow read every endpoint's hold slack of the
# signed layout within 0.9 ps above sign-off's, at FF and SS
# (runs/hold_repair.rst). The routed repair pads hold to 2 ps, which covers
# that and leaves 1 ps for the wires that the repair itself adds. Setup is
# repaired to 25 ps at SS, since the flow read setup within 1 ps of
# sign-off's, so that sign-off keeps at least 20 ps; the repair resizes and
# buffers, and keeps the logic and its pins.
set eco_setup_margin 25
set eco_hold_margin 2
# A snoop register that still misses after routing is clocked later by a
# buffer of its own on its clock pin, two beyond a miss of eco_late_split ps,
# where each buffer is taken as eco_late_delay ps and the paths that the
# register launches keep eco_late_room ps more, and the register stays
# eco_late_skew_margin ps inside the port register skew bar. One that has no
# room under the bar for a buffer has the late buffer before it weakened,
# to the weakest of eco_late_weaker that keeps every register behind it
# eco_late_skew_margin_weaker ps inside the bar.
set eco_late_split 8
set eco_late_delay 15
set eco_late_room 10
set eco_late_skew_margin 5
set eco_late_weaker {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L}
set eco_late_skew_margin_weaker 1.5

# Fill
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# GDS merge
# The kit ships no layout for the fakeram macros, so they are written as
# empty cells that stand in for their LEF outline.
set cell_gds_files [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set gds_layer_file $platform_dir/KLayout/asap7.lyt
set gds_empty_masters $macro_masters

# Read both corners
proc read_layout_views {} {
    global tech_lef cell_lefs macro_lefs platform_dir layout_corners
    define_corners {*}$layout_corners
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    source $platform_dir/liberty_suppressions.tcl
    foreach corner $layout_corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Keep the port nets as placement buffered them
# Every signal port meets a buffer of its own, which the sign-off port check
# asks for. Setup repair at global route once took the buffer of cmd_ready
# out and joined a gate to the port net, so the repairs after placement may
# not touch the port nets. The clock ports and scan enable get their trees
# in the clock-tree stage.
proc protect_port_nets {} {
    global scan_enable_port
    set count 0
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
            continue
        }
        if {[$port getName] in [list clk cfg_clk $scan_enable_port]} {
            continue
        }
        $net setDoNotTouch 1
        incr count
    }
    puts "layout: $count port nets kept from repair"
}

# Read the constraints again after the tree
# A second read replaces the input delays of scan_en, which carries one for
# each clock, and says so (STA-9738). Any other message stops the stage.
proc reread_constraints {sdc} {
    utl::teeStringBegin
    source $sdc
    set messages [utl::teeStringEnd]
    set problems {}
    foreach line [regexp -all -inline {\[(?:WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages] {
        if {![string match {*STA-9738*} $line]} {
            lappend problems $line
        }
    }
    if {[llength $problems]} {
        error "layout: [llength $problems] problems reading $sdc again: [lindex $problems 0]"
    }
    puts "layout: read $sdc again"
}

# Set the clock wire estimate
proc set_layout_parasitics {} {
    global clock_wire_layer
    set_parasitics
    set_wire_rc -clock -layer $clock_wire_layer
}

# Count cells and area
# Taps and fillers are left out of both counts, and spare cells are counted
# apart.
proc cell_summary {block} {
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    set slvt 0
    set spares 0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            continue
        }
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match spare_* [$inst getName]]} {
            incr spares
            set spare_area [expr {$spare_area + $cell_area}]
            continue
        }
        incr cells
        set area [expr {$area + $cell_area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $cells $area [expr {100.0 * $slvt / max($cells, 1)}] $spares $spare_area]
}

# Set the kit's via resistance
# The extraction takes each cut's resistance from the database, where the
# kit's technology LEF leaves it at zero. The kit's estimate file gives one
# figure a cut layer (in kilo-ohms), which the sign-off extraction also uses.
proc set_cut_resistance {} {
    global platform_dir
    set tech [ord::get_db_tech]
    set source [open $platform_dir/setRC.tcl]
    set text [read $source]
    close $source
    set count 0
    foreach {line layer kohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
        set cut [$tech findLayer $layer]
        if {$cut eq "NULL"} {
            error "layout: the kit's estimate file names an unknown cut layer $layer"
        }
        $cut setResistance [expr {$kohms * 1000.0}]
        incr count
    }
    if {$count == 0} {
        error "layout: no via resistance found in $platform_dir/setRC.tcl"
    }
}

# Time extracted wires
# The routed layout goes out as a DEF to openroad's extractor, which the
# sign-off timing uses too (flow/extract.tcl), and every corner reads the
# parasitics it writes. The constraints are read again after that, because
# each input and output delay counts from a register clock pin chosen at the
# mean clock arrival when the constraints are read: chosen on estimated wires,
# that pin stood up to 7 ps from the mean of the extracted tree, and input
# hold slack read that much better than at sign-off.
proc extract_for_timing {out_dir constraints} {
    global design
    set layout $out_dir/${design}_extract.def
    set spef $out_dir/$design.spef
    write_def $layout
    set command [stage_input EXTRACT_RUN "openroad -no_init -exit"]
    set log $out_dir/extract.log
    if {[catch {exec env EXTRACT_DEF=$layout EXTRACT_SPEF=$spef {*}$command flow/extract.tcl > $log 2>@1} problem]} {
        error "layout: extraction failed ($problem), see $log"
    }
    set text [read [set handle [open $log]]]
    close $handle
    if {![string match "*extract: wrote $spef*" $text] || [regexp {\[ERROR} $text]} {
        error "layout: extraction did not finish, see $log"
    }
    file delete $layout
    read_spef $spef
    reread_constraints $constraints
}

# Read register clock arrival
# Returns the least, mean and largest arrival in ps of one clock's register
# clock pins at one corner, midway between early and late. Macros and clock
# gates are left out.
proc register_arrivals {clock corner} {
    global macro_masters
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] in $macro_masters} {
            continue
        }
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            lappend times [expr {($early + $late) / 2.0}]
        }
    }
    if {![llength $times]} {
        error "layout: no register arrival found for $clock at $corner"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# Read skew and insertion delay of each clock
proc clock_figures {corner} {
    set figures {}
    foreach clock {clk cfg_clk} {
        lassign [register_arrivals $clock $corner] least mean largest
        lappend figures ${clock}_${corner}_insertion_ps [format "%.1f (%.1f to %.1f)" $mean $least $largest]
        lappend figures ${clock}_${corner}_skew_ps [format %.1f [expr {$largest - $least}]]
    }
    return $figures
}

# Report a stage
# Setup is read at the slow corner and hold at the fast one, and each line
# of the summary file is one figure.
proc report_stage {stage out_dir block start_time {extra {}}} {
    global corner_slow corner_fast
    report_checks -path_delay max -scenes $corner_slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} > $out_dir/setup.rpt
    report_checks -path_delay min -scenes $corner_fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        > $out_dir/hold.rpt
    report_checks -path_delay min -scenes $corner_slow -group_path_count 5 -format full_clock_expanded \
        > $out_dir/hold_slow.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
    report_clock_skew -setup > $out_dir/skew.rpt
    report_clock_latency > $out_dir/latency.rpt

    set extra [concat [clock_figures $corner_slow] [clock_figures $corner_fast] $extra]
    set setup_wns [worst_slack -max -scene $corner_slow]
    set setup_tns [total_negative_slack -max -scene $corner_slow]
    set hold_fast [worst_slack -min -scene $corner_fast]
    set hold_fast_tns [total_negative_slack -min -scene $corner_fast]
    set hold_slow [worst_slack -min -scene $corner_slow]
    lassign [cell_summary $block] cells area slvt spares spare_area
    set minutes [expr {([clock seconds] - $start_time) / 60.0}]

    set lines [list \
        [format "stage %s" $stage] \
        [format "minutes %.1f" $minutes] \
        [format "setup_wns_ps %.1f" $setup_wns] \
        [format "setup_tns_ps %.1f" $setup_tns] \
        [format "hold_wns_fast_ps %.1f" $hold_fast] \
        [format "hold_tns_fast_ps %.1f" $hold_fast_tns] \
        [format "hold_wns_slow_ps %.1f" $hold_slow] \
        [format "cells %d" $cells] \
        [format "cell_area_um2 %.1f" $area] \
        [format "slvt_pct %.1f" $slvt] \
        [format "spare_cells %d" $spares] \
        [format "spare_area_um2 %.1f" $spare_area]]
    foreach {name value} $extra {
        lappend lines "$name $value"
    }
    set summary [open $out_dir/summary.txt w]
    puts $summary [join $lines \n]
    close $summary
    foreach line $lines {
        puts "$stage: $line"
    }
}

# Take a derivative's layout settings
# A derivative's settings file is read again here, so that what it names
# after placement stands over the layout settings above.
if {[info exists product_settings]} {
    puts "setup: layout settings of product $product from $product_settings"
    source $product_settings
}
