source flow/setup.tcl
read_corner_libraries {slow fast}
read_db $run_dir/place/$level.odb
read_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
# the clock runs on M5 and above, not at the kit's default clock wire
set_wire_rc -clock -layer M5

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew

# port budgets count from the mean clock arrival once the tree is built
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

estimate_parasitics -placement
repair_design
# setup and hold together: the memories want 50 ps of hold on every input, and hold
# cells put in alone land on the long paths into them
repair_timing -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
write_db $run_dir/cts.odb
