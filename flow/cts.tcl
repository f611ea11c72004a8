source flow/setup.tcl
read_corner_libraries {slow fast}
read_db $run_dir/place/$level.odb
read_constraints

restrict_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
# the clock runs on M5 and above, not at the kit's default clock wire
set_wire_rc -clock -layer M5

# Memories and blocks come off the clock nets, so that the tree builder puts them on
# no macro tree of their own. The memories then join the register tree's leaves, and
# the blocks a trunk that is balanced against their internal latency.
source flow/clock_tree.tcl
set memory_clocks [detach_clock_pins $macro_masters $clock_ports]
set block_clocks [detach_clock_pins $hardened_blocks $clock_ports]

set tree_options [pnr_clock_tree_bounds $clock_max_skew $clock_max_sink_slew]
if {[info exists clock_tree_plain] && $clock_tree_plain} {
  lappend tree_options {*}[pnr_clock_tree_plain]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options

set_wire_rc -clock -layer M5
if {[llength $block_clocks]} {
  core_geometry
  build_block_trunk $block_clocks core_clk $clock_trunk $clock_arm_step $clock_trunk_buffer $clock_leaf_buffer $clock_delay_buffer \
    $clock_trim_buffers
}
attach_to_register_tree $memory_clocks $clock_memory_buffer $clock_delay_buffer $memory_clock_early $memory_setup_reserve
if {[info exists clock_early_ports]} {
  attach_early_branches $clock_early_ports $clock_early $clock_early_limit $clock_early_reach $clock_early_group $clock_early_buffer $clock_delay_buffer $clock_trim_buffers
}

# port budgets count from the mean clock arrival once the tree is built
if {[info exists port_reference_corner]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

estimate_parasitics -placement
repair_design
# setup and hold together: the memories want 50 ps of hold on every input, and hold
# cells put in alone land on the long paths into them
pnr_repair_timing $hold_margin $hold_buffer_percent
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
write_db $run_dir/cts.odb
