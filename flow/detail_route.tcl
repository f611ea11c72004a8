source flow/setup.tcl
open_clocked_stage $run_dir/global_route.odb
pnr_extraction_rules $platform_dir/rcx_patterns.rules

file mkdir $run_dir/route
detailed_route -output_drc $run_dir/route/drc.rpt -verbose 1

# rows full of fill cells, as the deck wants, before the last repairs route around them
filler_placement $fill_cells
global_connect

pnr_repair_routed $hold_margin $setup_margin $platform_dir/rcx_patterns.rules

check_placement -verbose
pnr_check_route $run_dir/route/drc_final.rpt
pnr_extract_for_timing $platform_dir/rcx_patterns.rules
report_stage route
write_db $run_dir/route.odb
