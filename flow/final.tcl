# Final layout for dse

source flow/setup.tcl
source flow/config_layout.tcl

set start_time [clock seconds]
set repaired [stage_input ECO_DB $build_root/eco/$design.odb]
set constraints [stage_input DSE_SDC constraints/dse_func.sdc]
set out_dir [stage_input STAGE_DIR $build_root/final]
file mkdir $out_dir
set_thread_count $layout_threads

# Read repaired design
read_layout_views
read_db $repaired
set ::clock_tree_built 1
read_constraints $constraints
set_layout_parasitics
set block [ord::get_db_block]

# Fill the rows
# Filler cells carry only the rails, so the routed wires stay as they are.
filler_placement $filler_cells
global_connect
check_supply_pins final
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Check the routed layout
drt::check_drc -output_file $out_dir/drc.rpt
set report [open $out_dir/drc.rpt]
set drc_count [llength [regexp -all -inline -line {^\s*violation type} [read $report]]]
close $report
set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]
puts "final: $drc_count routing violations, $antenna_nets antenna violations"

# Save the final design
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
write_sdc $out_dir/$design.sdc
puts "final: saved $out_dir/$design.def"

# Merge the cell layouts into the GDS
set python [stage_input PYTHON_EXE python3]
set merge_arguments [list --def $out_dir/$design.def --tech $gds_layer_file --out $out_dir/$design.gds]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    lappend merge_arguments --lef [file normalize $lef]
}
foreach gds $cell_gds_files {
    lappend merge_arguments --gds [file normalize $gds]
}
foreach master $gds_empty_masters {
    lappend merge_arguments --empty $master
}
file delete $out_dir/$design.gds
exec $python flow/merge_gds.py {*}$merge_arguments >@ stdout 2>@ stderr
if {![file exists $out_dir/$design.gds]} {
    error "final: no GDS written"
}

# Report the stage
extract_for_timing $out_dir $constraints
report_stage final $out_dir $block $start_time [list drc $drc_count antenna $antenna_nets]
