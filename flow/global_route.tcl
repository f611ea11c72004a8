source flow/setup.tcl
open_clocked_stage $run_dir/cts.odb

file mkdir $run_dir/global_route
global_route -congestion_report_file $run_dir/global_route/congestion.rpt -verbose

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $run_dir/global_route/congestion_repair.rpt

estimate_parasitics -global_routing
report_stage global_route
write_db $run_dir/global_route.odb
