# Last hold misses on the routed design: a delay cell before each missing end whose
# setup slack can pay for it, placed and routed as an edit, with the flow's own
# extraction. An end whose setup slack is too small is left and reported.
source flow/setup.tcl
open_clocked_stage $run_dir/route.odb
set rules $platform_dir/rcx_patterns.rules
pnr_extraction_rules $rules
pnr_extract_for_timing $rules

file mkdir $run_dir/eco
set log [open $run_dir/eco/$level.eco.txt w]
proc note {text} {
  global log
  puts "eco: $text"
  puts $log $text
}

# the edits session opens before the first edit
pnr_edits_open
set added 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set hold [get_property $path slack]
    if {[get_property $pin is_port]} {
      note "round $round: $name misses hold by [format %.2f $hold] ps at a port; left"
      continue
    }
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup < $eco_setup_floor} {
      note "round $round: $name misses hold by [format %.2f $hold] ps, setup slack $setup ps; left"
      continue
    }
    lappend ends [list $name $hold $setup]
  }
  if {![llength $ends]} {
    break
  }
  foreach end $ends {
    lassign $end name hold setup
    insert_buffer -buffer_cell $eco_delay_cell -load_pins [list $name] -buffer_name eco_hold_$added -net_name eco_hold_$added
    note [format "round %d: %s misses hold by %.2f ps with %.2f ps of setup slack; %s eco_hold_%d put before it" \
      $round $name $hold $setup $eco_delay_cell $added]
    incr added
  }
  set result [pnr_edits_route $rules]
  note "round $round: $result"
}
global_route -end_incremental
check_placement -verbose
pnr_check_route $run_dir/eco/drc.rpt
pnr_extract_for_timing $rules
note "$added delay cells added"
close $log
report_stage eco
write_db $run_dir/eco.odb
