set out_dir $::env(OUT_DIR)
set routed_db $::env(ROUTED_DB)
set corners $::env(CORNERS)
set steps $::env(STEPS)
set signoff_spefs [list slow $::env(SIGNOFF_SPEF_SLOW) fast $::env(SIGNOFF_SPEF_FAST)]

proc fail {message} {
  puts "correlation: FAIL $message"
  exit 1
}

foreach path [list $routed_db $::env(SDC) {*}[dict values $signoff_spefs]] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty input $path"
  }
}

# the flow's own session: both corners, propagated clocks, the aim kept in the database
source flow/setup.tcl
read_corner_libraries {slow fast}
read_db $routed_db
set ::clock_tree_built 1
# sign-off writes the constraints that it applied in ns, where the kit's libraries set ps
if {$::env(SDC_TIME_UNIT) eq "ns"} {
  set_cmd_units -time ns
}
read_constraints
set_cmd_units -time ps
set_propagated_clock [all_clocks]
set rules $platform_dir/rcx_patterns.rules
pnr_extraction_rules $rules

# worst path to each end, slack in ps, setup at the slow corner and hold at the fast one
proc write_slacks {tag} {
  global out_dir corners
  foreach corner $corners {
    set side [dict get {slow max fast min} $corner]
    set channel [open $out_dir/$tag.$corner.$side.tsv w]
    set count 0
    foreach end [find_timing_paths -corner $corner -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
      puts $channel [format "%.3f\t%s\t%s" [expr {[$end slack] * 1e12}] [get_full_name [$end pin]] \
        [get_full_name [get_property $end startpoint]]]
      incr count
    }
    close $channel
    if {$count == 0} {
      fail "no $side paths at $corner for $tag"
    }
  }
  puts "correlation: $tag written"
}

proc read_signoff_parasitics {} {
  global signoff_spefs
  dict for {corner spef} $signoff_spefs {
    read_spef -corner $corner $spef
  }
}

# as the flow times: its own extraction, and the aim as the database keeps it
pnr_extract_for_timing $rules
write_slacks layout_flow_aim
if {$steps eq "run"} {
  foreach corner $corners {
    report_check_types -max_slew -scenes $corner -max_count 100000000 -no_line_splits -digits 6 \
      > $out_dir/layout_flow_aim.$corner.slews.rpt
  }
  # the links as the ECO stage's clock trim read them last
  source flow/clock_tree.tcl
  read_spef $::env(FLOW_LINK_SPEF)
  source $::env(CORRELATION_SCRIPTS)/clock_links.tcl
  foreach corner $corners {
    write_clock_links $out_dir/layout_flow_aim.$corner.clocks.tsv $corner $hardened_blocks
  }
  puts "correlation: clock links and slews written"
  exit
}
write_spef $out_dir/flow.spef

read_signoff_parasitics
write_slacks layout_signoff_aim

# the aim set to sign-off's plain table timing
pnr_aim_at_tables
write_slacks layout_signoff_tables
pnr_extract_for_timing $rules
write_slacks layout_flow_tables
