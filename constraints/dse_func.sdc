# dse functional mode

# Take the speed grade's figures
# A grade's own file sets the core period and the port budgets and then reads
# this one. Read alone, this file gives the 1.0625 GHz grade: 941 ps and its
# port budgets.
if {![info exists core_period]} {
    set core_period 941
    set read_return_budget 330
    set write_data_budget 375
    set scheduler_budget 425
}
set config_budget [expr {$core_period - 1}]

# Create core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Create configuration clock
# The configuration clock is the core clock divided by two.
set config_period [expr {2 * $core_period}]
create_clock -name cfg_clk -period $config_period [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Widen uncertainty between the clocks
# The two clock pins are fed by separate branches after the divider outside
# the block. Their pin-to-pin skew of up to 20 ps, as the integration notes
# state, is added to the 28 ps and 8 ps in both directions.
set_clock_uncertainty -setup 48 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 48 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks cfg_clk] -to [get_clocks clk]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the line buffer macros
# Derate the macro by 10% instead of 5%, because its Liberty is a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Hold scan shift off
# Functional mode runs with scan_en low. The scan multiplexers and the test
# pins of the clock gates then pass functional paths only.
set_case_analysis 0 [get_ports scan_en]

# Drive inputs and load outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Measure clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Time read return on clk
set read_return [get_ports {rr_valid rr_tag[*] rr_data[*]}]
set_input_delay {*}$core -max $read_return_budget $read_return
set_input_delay {*}$core -min 0 $read_return

# Time write data on clk
set write_data [get_ports {wd_valid wd_tag[*] wd_data[*]}]
set_output_delay {*}$core -max $write_data_budget $write_data
set_output_delay {*}$core -min 0 $write_data
set_input_delay {*}$core -max $write_data_budget [get_ports wd_ready]
set_input_delay {*}$core -min 0 [get_ports wd_ready]

# Time command and snoop on clk
set scheduler_in [get_ports {cmd_ready cmd_flush_ack snp_valid snp_addr[*]}]
set_input_delay {*}$core -max $scheduler_budget $scheduler_in
set_input_delay {*}$core -min 0 $scheduler_in
set scheduler_out [get_ports {cmd_valid cmd_write cmd_poison cmd_addr[*] cmd_tag[*] cmd_flush snp_ready}]
set_output_delay {*}$core -max $scheduler_budget $scheduler_out
set_output_delay {*}$core -min 0 $scheduler_out

# Time core reset on clk
set_input_delay {*}$core -max $scheduler_budget [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Time scan chains 0 to 14 on clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_delay [expr {0.30 * $core_period}]
set_input_delay {*}$core -max $core_scan_delay [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $core_scan_delay [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# Time scan enable on clk
set_input_delay {*}$core -max $core_scan_delay [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Time AXI4-Lite inputs and reset on cfg_clk
set config_in [get_ports {cfg_rst_n cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready cfg_arvalid cfg_araddr[*] cfg_rready}]
set_input_delay {*}$config -max $config_budget $config_in
set_input_delay {*}$config -min 0 $config_in

# Time AXI4-Lite outputs and interrupt on cfg_clk
set config_out [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready cfg_rvalid cfg_rdata[*] cfg_rresp[*] cfg_irq}]
set_output_delay {*}$config -max $config_budget $config_out
set_output_delay {*}$config -min 0 $config_out

# Time scan chain 15 on cfg_clk
set config_scan_delay [expr {0.30 * $config_period}]
set_input_delay {*}$config -max $config_scan_delay [get_ports {scan_in[15]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$config -max $config_scan_delay [get_ports {scan_out[15]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[15]}]

# Time scan enable on cfg_clk
set_input_delay {*}$config -max $config_scan_delay -add_delay [get_ports scan_en]
set_input_delay {*}$config -min 0 -add_delay [get_ports scan_en]
