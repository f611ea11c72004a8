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

# the worst path to each chosen end, with its nets, for the per-net comparison
proc report_ends {tag} {
  global out_dir corner side
  set report $out_dir/$tag.$corner.paths.rpt
  file delete $report
  foreach name $::env(ENDS) {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      fail "no pin $name"
    }
    report_checks -path_delay $side -to $pin -format full_clock_expanded -fields {net cap slew input_pins} \
      -digits 2 >> $report
  }
}

read_spef $signoff_spef
write_slacks signoff_engine_signoff
report_ends signoff_engine_signoff

read_spef $flow_spef
write_slacks signoff_engine_flow
report_ends signoff_engine_flow
