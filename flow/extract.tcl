# Parasitic extraction of a routed layout for dse

source flow/setup.tcl
source flow/config_layout.tcl

set layout [stage_input EXTRACT_DEF ""]
set spef [stage_input EXTRACT_SPEF ""]
if {$layout eq "" || $spef eq ""} {
    error "extract: EXTRACT_DEF and EXTRACT_SPEF must be set"
}
if {![file exists $layout]} {
    error "extract: missing layout $layout"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout

# Extract as sign-off does
# This runs in openroad, whose extractor the sign-off timing also uses, on the
# DEF that a routed stage writes. The layout tool's own extractor wrote 2.77
# million parasitic lines against 3.18 million for the same layout, and the
# flow read input-port hold paths up to 4 ps better than sign-off with it
# (runs/hold_repair.rst). Each cut layer takes the kit's via resistance.
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file delete $spef
write_spef $spef
if {![file exists $spef] || ![file size $spef]} {
    error "extract: no parasitics written to $spef"
}
puts "extract: wrote $spef"
