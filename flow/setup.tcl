set level $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set run_dir $build_dir/$level
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$run_dir/synth/$level.v"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.sdc"}]
file mkdir $run_dir


source flow/$level.cfg.tcl
# the 1.2 GHz grade's settings over the level's own (LZD_GRADE=1200)
if {[info exists ::env(LZD_GRADE)] && $::env(LZD_GRADE) ne ""} {
  source flow/${level}_$::env(LZD_GRADE).cfg.tcl
}
source tools/pnr_steps.tcl
pnr_set_effort $flow_effort

# kit
set cell_flavours {R L SL}
set liberty_sets {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120
                  SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123}
array set corner_tag {slow SS typical TT fast FF}

proc read_libraries {corner} {
  global platform_dir cell_flavours liberty_sets corner_tag macro_masters hardened_blocks build_dir
  foreach flavour $cell_flavours {
    foreach set $liberty_sets {
      set name [format $set ${flavour}VT $corner_tag($corner)]
      read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_$name.lib*] 0]
    }
  }
  foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
  foreach block $hardened_blocks {
    read_liberty $build_dir/$block/abstract/${block}_$corner.lib
  }
}

# slow and fast together, for the repairs after the tree
proc read_corner_libraries {corners} {
  global platform_dir cell_flavours liberty_sets corner_tag macro_masters hardened_blocks build_dir
  define_corners {*}$corners
  foreach corner $corners {
    foreach flavour $cell_flavours {
      foreach set $liberty_sets {
        set name [format $set ${flavour}VT $corner_tag($corner)]
        read_liberty -corner $corner [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_$name.lib*] 0]
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
    }
    foreach block $hardened_blocks {
      read_liberty -corner $corner $build_dir/$block/abstract/${block}_$corner.lib
    }
  }
}

proc physical_lefs {} {
  global platform_dir cell_flavours macro_masters hardened_blocks build_dir
  set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach flavour $cell_flavours {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    lappend lefs $platform_dir/lef/$master.lef
  }
  foreach block $hardened_blocks {
    lappend lefs $build_dir/$block/abstract/$block.lef
  }
  return $lefs
}

proc read_physical {} {
  foreach lef [physical_lefs] {
    read_lef $lef
  }
}

proc read_constraints {} {
  global platform_dir sdc_file
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
}

proc open_stage {stage {corners slow}} {
  if {[llength $corners] == 1} {
    read_libraries $corners
  } else {
    read_corner_libraries $corners
  }
  read_db $::run_dir/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  write_db $::run_dir/$stage.odb
}

# repair stays out of the kit's weakest cells, and adds no super-low-threshold cells
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4* DFFLQx4*}
# and those that a level keeps out besides
if {[info exists repair_dont_use]} {
  lappend dont_use_cells {*}$repair_dont_use
}
# The delay cells are among the weak ones by name, but one of them pads a hold path
# that would take a chain of two to four buffers.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# the worst slack of a cell's pins, slack_max or slack_min, in ps; 1e9 where none is timed
proc worst_pin_slack {cell property} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc restrict_cells {} {
  set_dont_use $::dont_use_cells
  unset_dont_use $::hold_delay_cells
}

# core size and the settings derived from it, for macros and pins
proc master_width {name} {
  return [ord::dbu_to_microns [[[ord::get_db] findMaster $name] getWidth]]
}

proc core_geometry {} {
  global core_x core_y w h macro_derived
  set core [[ord::get_db_block] getCoreArea]
  set core_x [ord::dbu_to_microns [$core xMin]]
  set core_y [ord::dbu_to_microns [$core yMin]]
  set w [expr {[ord::dbu_to_microns [$core xMax]] - $core_x}]
  set h [expr {[ord::dbu_to_microns [$core yMax]] - $core_y}]
  foreach {name formula} $macro_derived {
    uplevel #0 [list set $name [uplevel #0 [list expr $formula]]]
  }
}

# scan twins: SDFH and SDFL keep only QN, so a Q flop needs an inverter behind its twin
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge size flavour]} {
    return SDF${edge}x${size}_$flavour
  }
  if {[regexp {^DFF([HL])Qx4_(ASAP7_75t_[A-Z]+)$} $master_name -> edge flavour]} {
    return SDF${edge}x4_$flavour
  }
  return ""
}

proc scan_excluded {inst_name} {
  set plain_name [string map {\\ ""} $inst_name]
  foreach pattern $::scan_exclude {
    if {[regexp $pattern $plain_name]} {
      return 1
    }
  }
  return 0
}

# worst slack over the corners, limits, skew and the worst paths of a stage
proc report_stage {stage} {
  global run_dir level
  file mkdir $run_dir/$stage
  set report $run_dir/$stage/$level.timing.rpt
  set channel [open $report w]
  puts $channel [format "setup wns %.2f tns %.2f hold wns %.2f tns %.2f" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  close $channel
  puts "$stage: [string trim [read [set channel [open $report]]]]"
  close $channel
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_clock_skew >> $report
  report_clock_skew -hold >> $report
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
  report_design_area
}

# The port budgets' reference register as sign-off's session of one corner picks it:
# the rising-edge register nearest the mean clock arrival at that corner. The SDC's own
# pick weighs both corners of the flow's session at once.
proc corner_reference {clock {corner ""}} {
  if {$corner eq ""} {
    set corner $::port_reference_corner
  }
  if {![info exists ::clock_tree_built] || !$::clock_tree_built ||
      [lsearch -exact [lmap scene [sta::scenes] {$scene name}] $corner] < 0} {
    return [at_mean_arrival $clock]
  }
  foreach other [all_clocks] {
    set_propagated_clock $other
  }
  set head "([get_name [get_clocks $clock]] ^) r "
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      continue
    }
    lappend arrivals [list $pin [expr {($early + $late) / 2}]]
  }
  if {![llength $arrivals]} {
    error "no registers of $clock for the port budgets"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
  set reference ""
  foreach entry $arrivals {
    lassign $entry pin arrival
    if {$reference eq "" || abs($arrival - $mean) < $nearest} {
      set reference $pin
      set nearest [expr {abs($arrival - $mean)}]
    }
  }
  puts [format "port budgets of %s from %s, %.2f ps from the mean of %d registers at %s" $clock \
    [get_full_name $reference] $nearest [llength $arrivals] $corner]
  return [list -clock $clock -reference_pin $reference]
}
if {[info exists port_reference_corner]} {
  set ::port_reference corner_reference
}
# Sign-off picks the register at each corner in a session of its own. Where a level sets
# port_setup_reference_corner, the setup side's port delays move by the late clock
# arrival at slow of the register picked there less that of the one picked at
# port_reference_corner, so that setup counts as from sign-off's own pick.
proc late_clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "([get_name [get_clocks $clock]] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $late
}
proc setup_offset {clock} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return 0.0
  }
  set corner $::port_setup_reference_corner
  set hold_pin [get_pins [lindex [corner_reference $clock] end]]
  set setup_pin [get_pins [lindex [corner_reference $clock $corner] end]]
  set offset [expr {[late_clock_arrival $setup_pin $clock $corner] - [late_clock_arrival $hold_pin $clock $corner]}]
  puts [format "port budgets of %s: setup side moved by %.2f ps at %s" $clock $offset $corner]
  return $offset
}
if {[info exists port_setup_reference_corner]} {
  set ::port_setup_offset setup_offset
}

# After the tree: budgets from the mean clock arrival, propagated clocks. The budgets'
# reference register is picked once, when the SDC is read, so where a level picks it
# at one corner the wires are estimated, or read with the given command, before that.
proc open_clocked_stage {path {parasitics ""}} {
  global signal_layers clock_layers platform_dir
  read_corner_libraries {slow fast}
  read_db $path
  if {[info exists ::port_reference_corner]} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    if {$parasitics eq ""} {
      set parasitics {estimate_parasitics -placement}
    }
    uplevel #0 $parasitics
  }
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  restrict_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
