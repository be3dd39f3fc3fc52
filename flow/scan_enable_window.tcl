# Scan enable window of a final layout for dse

source flow/setup.tcl

set layout [stage_input LAYOUT_DB $build_root/final/$design.odb]
set spef [stage_input WINDOW_SPEF ""]
set corner [stage_input WINDOW_CORNER $corner_slow]
set constraints [stage_input WINDOW_SDC constraints/dse_shift.sdc]
set out_dir [stage_input STAGE_DIR $build_root/scan_enable]
file mkdir $out_dir
set_thread_count 4

# Read the layout at one corner
if {$spef eq "" || ![file exists $spef]} {
    error "scan_enable: no parasitics '$spef'"
}
read_views $corner
read_db $layout
set ::clock_tree_built 1
read_spef $spef
read_constraints $constraints

# Free scan_en and count it from the port registers' edge
# The block's modes hold scan_en by case analysis, so no mode times it. Here
# it changes at 0 ps from the mean register arrival of either clock, and the
# slacks give the window in which it may change. The first delay replaces
# both of the constraints' 30% budgets, and says so (STA-9738).
unset_case_analysis [get_ports scan_en]
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]
set_input_delay {*}$core 0 [get_ports scan_en]
set_input_delay {*}$config 0 -add_delay [get_ports scan_en]

# Walk the scan enable tree to its loads
set block [ord::get_db_block]
set loads [dict create]
set pending [list [$block findNet scan_en]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master_name]} {
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master_name]} {
            error "scan_enable: [$inst getName] inverts the scan enable"
        } else {
            set pin_name [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
            dict set loads $pin_name $master_name
        }
    }
}
set flop_loads 0
set gate_loads 0
dict for {pin master_name} $loads {
    if {[string match ICG* $master_name]} {
        incr gate_loads
    } else {
        incr flop_loads
    }
}
puts "scan_enable: $flop_loads register and $gate_loads clock gate loads on the tree"
if {$flop_loads == 0 || $gate_loads == 0} {
    error "scan_enable: the tree reaches no registers or no clock gates"
}

# Time every load
# Each load must end a path from scan_en, or the window would leave it out.
proc load_slacks {delay} {
    set slacks [dict create]
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
            dict set slacks $pin $slack
        }
    }
    return $slacks
}

set setup [load_slacks max]
set hold [load_slacks min]
foreach {kind slacks} [list setup $setup hold $hold] {
    set untimed {}
    foreach pin [dict keys $loads] {
        if {![dict exists $slacks $pin]} {
            lappend untimed $pin
        }
    }
    if {[llength $untimed]} {
        error "scan_enable: [llength $untimed] of [dict size $loads] loads untimed in $kind, first [lindex $untimed 0]"
    }
}

# Turn the worst slacks into the window
# With both clocks at the shift period, scan_en must reach its pin at least
# the period less the worst setup slack before the next edge. The worst hold
# slack is how long before an edge it may already change.
set period [get_property [get_clocks clk] period]
set worst_setup [tcl::mathfunc::min {*}[dict values $setup]]
set worst_hold [tcl::mathfunc::min {*}[dict values $hold]]
set setup_pin [lindex [lsort -real -stride 2 -index 1 $setup] 0]
set hold_pin [lindex [lsort -real -stride 2 -index 1 $hold] 0]
set settle [expr {$period - $worst_setup}]

set table [open $out_dir/window_$corner.txt w]
puts $table [format "corner %s loads %d registers %d clock_gates %d settle_ps %.1f setup_pin %s hold_slack_ps %.1f hold_pin %s" \
                 $corner [dict size $loads] $flop_loads $gate_loads $settle $setup_pin $worst_hold $hold_pin]
close $table
puts [format "scan_enable: %s settle %.1f ps before an edge (worst at %s), hold slack %+.1f ps at a change on the edge (worst at %s)" \
          $corner $settle $setup_pin $worst_hold $hold_pin]
