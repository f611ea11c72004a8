# laypnr: the layout steps that only laypnr has, as procedures of the project.
# flow/setup.tcl sources this file; the layout scripts in flow/ call these
# procedures and otherwise use OpenROAD's commands alone.

# effort of every step: low, medium or high
proc pnr_set_effort {effort} {
  set_effort $effort
}

# timing as sign-off's plain tables read it: no factor on late data, no allowance for
# stacked inputs and none for crosstalk; the clocks follow the tree as under the aim
proc pnr_aim_at_tables {} {
  set_signoff_aim -share 1 -stacks 0 -coupling 1
}

# plain timing, as views for the level above are written
proc pnr_plain_timing {} {
  set_signoff_aim -off
}

# repairs: area_per_period is the area in percent that one percent of the period is
# worth; repairs reach every path that can close, and keep the ports' buffers
proc pnr_repair_settings {area_per_period} {
  set_opt_config -area_per_period $area_per_period -close_reachable 1
}

proc pnr_keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# the power grid, with its rails fed at their ends
proc pnr_build_grid {} {
  pdngen -feed_rail_ends
}

# the clock tree builder's bounds on skew (ps) and on the slew at the sinks (ps)
proc pnr_clock_tree_bounds {max_skew max_sink_slew} {
  return [list -max_skew $max_skew -max_sink_slew $max_sink_slew]
}

# the tree built for its sinks alone, without a look at the data paths
proc pnr_clock_tree_plain {} {
  return {-no_timing}
}

# extraction for timing with the kit's rules
proc pnr_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

proc pnr_extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# options of hold repair that a level's settings choose; a level that sets none gets the
# tool's defaults
#   hold_pad_met_ends 0   hold repair pads only the ends that miss the hold margin, and
#                         aims them at the margin, keeping nothing more in hand
proc pnr_hold_options {} {
  set options {}
  if {[info exists ::hold_pad_met_ends] && !$::hold_pad_met_ends} {
    lappend options -hold_missed_only -hold_beyond 0
  }
  return $options
}

# setup and hold repair together, with the level's options
proc pnr_repair_timing {hold_margin buffer_percent} {
  repair_timing -hold_margin $hold_margin -max_buffer_percent $buffer_percent {*}[pnr_hold_options]
}

# repair of the routed design on its extracted parasitics, with route and extraction
# again after each round
proc pnr_repair_routed {hold_margin setup_margin rules} {
  set options {}
  if {[llength [pnr_hold_options]]} {
    lappend options -hold_args [pnr_hold_options]
  }
  repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin \
    -extract_args [list -ext_model_file $rules] {*}$options
}

# the router's check of a routed design, its markers written to drc_file
proc pnr_check_route {drc_file} {
  detailed_route -check_only -output_drc $drc_file
}

# edits of a routed design: open a session before the first edit, then place, route
# and time the edits; returns a dict of overflow, violations, setup, hold and tns
proc pnr_edits_open {} {
  follow_edits
}

proc pnr_edits_route {rules} {
  return [follow_edits -detailed -extract_args [list -ext_model_file $rules]]
}

# the GDS of the design from the cells' layouts; cells matching allow_empty may have
# none, and blocks are the hardened blocks among the cells
proc pnr_write_gds {lyt cell_layouts allow_empty blocks path} {
  write_gds -tech $lyt -cells $cell_layouts -allow_empty $allow_empty -blocks $blocks $path
}

# detailed routing of a metal-only change: antennas are cured with metal bridges alone,
# since no cell may be added
proc pnr_route_metal_only {drc_file} {
  detailed_route -output_drc $drc_file -bridge_antennas -verbose 1
}

# opens, dead ends, rings and joints of the wiring; returns the fault count
proc pnr_check_wiring {} {
  return [check_wiring -verbose]
}
