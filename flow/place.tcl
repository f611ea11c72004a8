source flow/setup.tcl
open_stage pins
# every later stage times as sign-off will, with the margins for the extracted wires
set_signoff_aim {*}$signoff_aim_options
# area is cheap here, since the core was sized for utilization and not for the logic
set_opt_config -area_per_period $area_per_period -close_reachable 1

# every port that switches gets a buffer of its own, and repairs keep it
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
