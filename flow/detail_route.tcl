source flow/setup.tcl
open_clocked_stage $run_dir/global_route.odb
set_extraction_rules_file $platform_dir/rcx_patterns.rules

file mkdir $run_dir/route
detailed_route -output_drc $run_dir/route/drc.rpt -verbose 1

# rows full of fill cells, as the deck wants, before the last repairs route around them
filler_placement $fill_cells
global_connect

repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]

check_placement -verbose
detailed_route -check_only -output_drc $run_dir/route/drc_final.rpt
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage route
write_db $run_dir/route.odb
