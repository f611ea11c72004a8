source flow/setup.tcl
open_stage scan_stitch

restrict_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan_en and the new chain nets get their buffers here
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

file mkdir $run_dir/place
estimate_parasitics -placement
set report $run_dir/place/$level.timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 >> $report
report_design_area
report_worst_slack -max
report_tns

write_db $run_dir/place/$level.odb
write_def $run_dir/place/$level.def
write_verilog $run_dir/place/$level.v
