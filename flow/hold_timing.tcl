# Hold slack of every endpoint of a routed layout for dse

source flow/setup.tcl
source flow/config_layout.tcl

set layout [stage_input LAYOUT_DB $build_root/final/$design.odb]
set constraints [stage_input DSE_SDC constraints/dse_func.sdc]
set out_dir [stage_input STAGE_DIR $build_root/hold_timing]
file mkdir $out_dir
set_thread_count $layout_threads

# Time the layout as the routed stages do
# Both layout corners are loaded in one session, with the flow's own
# extraction and the constraints read again after it. flow/hold_correlation.py
# sets the endpoint slacks beside those of a sign-off run of the same layout.
read_layout_views
read_db $layout
set ::clock_tree_built 1
read_constraints $constraints
set_layout_parasitics
extract_for_timing $out_dir $constraints

# Write every endpoint's worst hold slack at each corner
foreach corner $layout_corners {
    report_checks -path_delay min -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -format end \
        > $out_dir/hold_$corner.end
    puts [format "hold_timing: worst hold slack %.2f ps at %s" [worst_slack -min -scene $corner] $corner]
}
