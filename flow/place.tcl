source flow/setup.tcl
open_stage pins
# Every later stage times at sign-off's plain tables. The layout tool's own aim takes
# late data 6% faster than the tables, which read the top's setup 20 to 45 ps better
# than sign-off.
pnr_aim_at_tables
# area is cheap here, since the core was sized for utilization and not for the logic
pnr_repair_settings $area_per_period

# every port that switches gets a buffer of its own, and repairs keep it
pnr_keep_port_buffers
buffer_ports -inputs -outputs

restrict_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
