# Timing views against the block's own port timing

source flow/setup.tcl
source flow/views_ports.tcl

set views_dir [stage_input VIEWS_DIR $build_root/views]
set out_dir [stage_input PORTS_DIR $views_dir/ports]
set session [stage_input PORTS_SESSION table]
file mkdir $out_dir

# Ports in the table
# A few ports of each interface: the first and last bits of wide buses, the
# handshakes, and the resets.
set table_inputs {
    rr_valid rr_tag[0] rr_data[0] rr_data[639]
    wd_ready cmd_ready cmd_flush_ack snp_valid snp_addr[31] rst_n
    cfg_awvalid cfg_araddr[11] cfg_wdata[31] cfg_rready cfg_rst_n
}
set table_outputs {
    wd_valid wd_tag[0] wd_data[0] wd_data[671]
    cmd_valid cmd_addr[31] cmd_flush snp_ready
    cfg_bvalid cfg_rdata[31] cfg_irq
}

# List every port that has arcs
set ports [netlist_ports $views_dir/$design.v $design]
set skipped [concat {clk cfg_clk} [ports_without_arcs]]
set all_inputs {}
set all_outputs {}
dict for {name direction} $ports {
    if {$name in $skipped} {
        continue
    }
    if {$direction eq "input"} {
        lappend all_inputs $name
    } else {
        lappend all_outputs $name
    }
}

# Name the clock of a port
proc port_clock {port} {
    expr {[string match cfg_* $port] ? "cfg_clk" : "clk"}
}

# Read the figures of one path report
# Returns the data arrival, the launch edge, the capture clock latency and
# the setup time, in ps. A missing line is returned as an empty string.
proc path_figures {report} {
    set arrival ""
    set launch ""
    set latency ""
    set setup ""
    regexp -line {^\s*(-?[0-9.]+)\s+data arrival time} $report -> arrival
    regexp -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \(rise edge\)} $report -> launch
    set required [string range $report [string first "data arrival time" $report] end]
    regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $required -> latency
    regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} $required -> setup
    return [list $arrival $launch $latency $setup]
}

# Measure the ports
# Every data input gets an input delay of 0 and every output an output
# delay of 0 against its clock at the clock pin. For an input the figure is
# the setup requirement at the port: data path and setup time less the
# capture clock latency. For an output it is the clock-to-output delay.
proc measure_ports {file inputs outputs} {
    set target [open $file w]
    puts $target "port,direction,clock,path_ps,latency_ps,value_ps"
    foreach port $inputs {
        with_output_to_variable report [list report_checks -from [get_ports $port] -path_delay max -format full -digits 3]
        lassign [path_figures $report] arrival launch latency setup
        if {$arrival eq "" || $latency eq "" || $setup eq ""} {
            error "ports: no setup path from $port"
        }
        set path [expr {$arrival - $launch - $setup}]
        puts $target [format "%s,input,%s,%.1f,%.1f,%.1f" $port [port_clock $port] $path $latency [expr {$path - $latency}]]
    }
    foreach port $outputs {
        with_output_to_variable report [list report_checks -to [get_ports $port] -path_delay max -format full -digits 3]
        lassign [path_figures $report] arrival launch
        if {$arrival eq "" || $launch eq ""} {
            error "ports: no path to $port"
        }
        puts $target [format "%s,output,%s,,,%.1f" $port [port_clock $port] [expr {$arrival - $launch}]]
    }
    close $target
    puts "ports: [expr {[llength $inputs] + [llength $outputs]}] ports measured in $file"
}

# Delay every port from its clock pin
proc set_port_delays {} {
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name ni {clk cfg_clk}} {
            set_input_delay 0 -clock [port_clock $name] $port
        }
    }
    foreach port [all_outputs] {
        set_output_delay 0 -clock [port_clock [get_full_name $port]] $port
    }
}

# Read a corner's hand-off constraints without some commands
proc constraint_lines {corner dropped} {
    global views_dir design
    set source [open $views_dir/${design}_func_$corner.sdc]
    set lines [split [read $source] \n]
    close $source
    return [lsearch -all -inline -not -regexp $lines $dropped]
}

# Time the flat block
# The hand-off netlist, parasitics and constraints are read without the port
# delays. Without drivers, the input drivers are left out as well, as the
# timing views are written. Every port is measured there, and only the
# table's ports in sign-off conditions.
proc flat_session {corner conditions} {
    global views_dir design out_dir table_inputs table_outputs all_inputs all_outputs
    read_views $corner
    read_verilog $views_dir/$design.v
    link_design $design
    read_spef $views_dir/$design.spef
    set inputs $table_inputs
    set outputs $table_outputs
    set dropped {^\s*set_(input|output)_delay\s}
    if {$conditions eq "nodriver"} {
        set inputs $all_inputs
        set outputs $all_outputs
        set dropped {^\s*(set_(input|output)_delay|set_driving_cell)\s}
    }
    set constraints $out_dir/flat_${corner}_$conditions.sdc
    set target [open $constraints w]
    puts $target [join [constraint_lines $corner $dropped] \n]
    close $target
    read_constraints $constraints
    set_port_delays
    measure_ports $out_dir/flat_${corner}_$conditions.csv $inputs $outputs
}

# Time the timing view under a top
# The clocks are propagated, so that the view's arcs count from its clock
# pins, each output drives the hand-off load of 10 fF, and the block's own
# derates apply to the view's cell arcs, as they would at the chip.
proc view_session {corner} {
    global views_dir design out_dir all_inputs all_outputs tech_lef
    read_lef $tech_lef
    read_lef $views_dir/$design.lef
    read_liberty $views_dir/${design}_$corner.lib
    write_wrapper $views_dir/$design.v $design ${design}_top $out_dir/${design}_top.v
    read_verilog $out_dir/${design}_top.v
    link_design ${design}_top
    set periods [view_clock_periods $views_dir $design $corner]
    create_clock -name clk -period [dict get $periods clk] [get_ports clk]
    create_clock -name cfg_clk -period [dict get $periods cfg_clk] [get_ports cfg_clk]
    set_propagated_clock [all_clocks]
    set_load 10 [all_outputs]
    foreach line [lsearch -all -inline -regexp [constraint_lines $corner {^$}] {^\s*set_timing_derate\s}] {
        if {![string match *get_lib_cells* $line]} {
            eval $line
        }
    }
    set_port_delays
    measure_ports $out_dir/view_$corner.csv $all_inputs $all_outputs
}

# Read one session's figures
proc read_figures {file} {
    set source [open $file]
    set figures {}
    foreach line [lrange [split [string trim [read $source]] \n] 1 end] {
        lassign [split $line ,] port direction clock path latency value
        dict set figures $port [list $direction $clock $path $latency $value]
    }
    close $source
    return $figures
}

# Write the table
# Each row puts a port's figure from the flat block in sign-off conditions
# beside the same without input drivers and the timing view's own. The last
# column is what the view's construction does not explain, and the summary
# gives it over every port with arcs.
proc write_table {file corners} {
    global out_dir table_inputs table_outputs
    set rows {}
    set summary {}
    foreach corner $corners {
        set signoff [read_figures $out_dir/flat_${corner}_signoff.csv]
        set flat [read_figures $out_dir/flat_${corner}_nodriver.csv]
        set view [read_figures $out_dir/view_$corner.csv]
        foreach port [concat $table_inputs $table_outputs] {
            lassign [dict get $signoff $port] direction clock path latency value
            set without [lindex [dict get $flat $port] 4]
            set model [lindex [dict get $view $port] 4]
            lappend rows [list "``$port``" $corner $path $latency $value $without $model \
                [format %.1f [expr {$model - $without}]]]
        }
        set worst 0.0
        set worst_port ""
        set over {}
        dict for {port entry} $flat {
            set difference [expr {[lindex [dict get $view $port] 4] - [lindex $entry 4]}]
            if {abs($difference) > abs($worst)} {
                set worst $difference
                set worst_port $port
            }
            if {abs($difference) > 1.0} {
                lappend over $port
            }
        }
        lappend summary [format "ports: %s, %d ports, largest difference %.1f ps at %s, %d ports over 1 ps: %s" \
            $corner [dict size $flat] $worst $worst_port [llength $over] $over]
    }
    set header [list Port Corner "Path and setup" "Clock latency" "Flat, sign-off" "Flat, no driver" Liberty Difference]
    set widths [lmap title $header { string length $title }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] " "]
    set lines [list $rule [join [lmap width $widths title $header { format "%-*s" $width $title }] " "] $rule]
    foreach row $rows {
        lappend lines [string trimright [join [lmap width $widths cell $row { format "%-*s" $width $cell }] " "]]
    }
    lappend lines $rule
    set target [open $file w]
    puts $target [join $lines \n]
    close $target
    puts [join $lines \n]
    puts [join $summary \n]
}

# Run the session
if {[regexp {^flat-([A-Z]+)-(signoff|nodriver)$} $session -> corner conditions]} {
    flat_session $corner $conditions
} elseif {[regexp {^view-([A-Z]+)$} $session -> corner]} {
    view_session $corner
} elseif {$session eq "table"} {
    write_table $out_dir/liberty_ports.rst [stage_input PORTS_CORNERS {SS FF}]
} else {
    error "ports: unknown session $session"
}
