set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)
set side $::env(SIDE)
set database $::env(SIGNOFF_DB)
set signoff_spef $::env(SIGNOFF_SPEF)
set flow_spef $::env(FLOW_SPEF)
set libraries $::env(LIBRARIES)
set constraints $::env(CONSTRAINTS)

proc fail {message} {
  puts "correlation: FAIL $message"
  exit 1
}

foreach path [list $database $signoff_spef $flow_spef $constraints {*}$libraries] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty input $path"
  }
}

# set up as sign-off's timing sessions are: one corner, the database it read from DEF,
# parasitics before and after the constraints
foreach library $libraries {
  read_liberty $library
}
read_db $database
read_spef $signoff_spef
# sign-off's constraints as it applied them, with the port budgets' reference pins that
# it chose on its own parasitics; it writes them in ns
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $constraints
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

proc write_slacks {tag} {
  global out_dir corner
  foreach path_side {max min} {
    set channel [open $out_dir/$tag.$corner.$path_side.tsv w]
    set count 0
    foreach end [find_timing_paths -path_delay $path_side -group_path_count 10000000 -endpoint_path_count 1] {
      puts $channel [format "%.3f\t%s\t%s" [expr {[$end slack] * 1e12}] [get_full_name [$end pin]] \
        [get_full_name [get_property $end startpoint]]]
      incr count
    }
    close $channel
    if {$count == 0} {
      fail "no $path_side paths at $corner for $tag"
    }
  }
  puts "correlation: $tag written"
}

proc find_pin_or_port {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    fail "no pin $name"
  }
  return $pin
}

# The worst path to each chosen end, with its nets, for the per-net comparison. An end
# can lie in two path groups, one for a port's max delay and one for its clock, so the
# path is chosen by its start as well.
proc report_ends {tag} {
  global out_dir corner side
  set report $out_dir/$tag.$corner.paths.rpt
  file delete $report
  foreach {start end} $::env(ENDS) {
    report_checks -path_delay $side -from [find_pin_or_port $start] -to [find_pin_or_port $end] \
      -format full_clock_expanded -fields {net cap slew input_pins} -digits 2 >> $report
  }
}

# the session has one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -digits 6 [find_pin_or_port $pin]]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

proc clock_slew {pin corner} {
  with_output_to_variable text [list report_slews -digits 6 [find_pin_or_port $pin]]
  if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "no slew at $pin"
  }
  return $late
}

# the slices' link clock and every pin's slew against its limit, in ps
proc write_clock_links_and_slews {tag} {
  global out_dir corner
  set_cmd_units -time ps
  write_clock_links $out_dir/$tag.$corner.clocks.tsv $corner $::env(SLICE_MASTERS)
  report_check_types -max_slew -max_count 100000000 -no_line_splits -digits 6 > $out_dir/$tag.$corner.slews.rpt
  set_cmd_units -time ns
  puts "correlation: $tag clock links and slews written"
}

source $::env(CORRELATION_SCRIPTS)/clock_links.tcl

read_spef $signoff_spef
write_slacks signoff_engine_signoff
report_ends signoff_engine_signoff
write_clock_links_and_slews signoff_engine_signoff

read_spef $flow_spef
write_slacks signoff_engine_flow
report_ends signoff_engine_flow
write_clock_links_and_slews signoff_engine_flow
