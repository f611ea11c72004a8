# Last hold misses on the routed design: a delay cell before each missing end whose
# setup slack can pay for it, placed and routed as an edit, with the flow's own
# extraction. Memory inputs count as missing below eco_memory_hold, and paths from input
# ports below eco_port_hold. An end whose setup slack is too small is left and reported.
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

# Slew on long nets: sign-off read 342 ps at SS on a hold cell's 2-pin net that the
# flow's extraction read at 296 ps, against a limit of 320 (dev run 009c). Where a level
# sets eco_slew_margin, the nets within that share of their limit are repaired first.
if {[info exists eco_slew_margin]} {
  repair_design -slew_margin $eco_slew_margin
  set result [pnr_edits_route $rules]
  note "slew repair at a margin of $eco_slew_margin%: $result"
}

# The blocks' clock next: once routed, the west blocks' clock pins arrive some ps after
# the east ones, which the tree's estimate did not show. The trim swaps the masters of the
# register tree's last delay cell and of the blocks' leaf buffers on the routed layout.
# It reads the layout as sign-off extracts it, so no allowance is left for sign-off.
if {[llength $hardened_blocks]} {
  source flow/clock_tree.tcl
  read_signoff_parasitics $run_dir/eco/clock_trim
  foreach line [report_block_links core_clk 0.0] {
    note "before the clock trim, $line"
  }
  set swapped [trim_block_clocks core_clk $eco_root_masters $eco_leaf_masters 0.0]
  foreach swap $swapped {
    note "clock trim: $swap"
  }
  if {[llength $swapped]} {
    set result [pnr_edits_route $rules]
    note "clock trim: $result"
    read_signoff_parasitics $run_dir/eco/clock_trimmed
  }
  foreach line [report_block_links core_clk 0.0] {
    note "after the clock trim, $line"
  }
  # hold is repaired on the layout tool's own extraction, as before the trim
  pnr_extract_for_timing $rules
}

set added 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set ends {}
  set targets {}
  set slack_max [expr {max(0.0, $eco_memory_hold, $eco_port_hold)}]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set hold [get_property $path slack]
    set memory [expr {![get_property $pin is_port] && [get_property [get_cells -of_objects $pin] ref_name] in $macro_masters}]
    set from_port [get_property [get_property $path startpoint] is_port]
    if {($memory && $hold >= $eco_memory_hold) || ($from_port && $hold >= $eco_port_hold) ||
        (!$memory && !$from_port && $hold >= 0.0)} {
      continue
    }
    if {[get_property $pin is_port]} {
      note "round $round: $name has [format %.2f $hold] ps of hold slack at a port; left"
      continue
    }
    # The cell goes before the pin of the path where setup has most to spare, which for a
    # port's path can lie ahead of logic shared with tighter paths.
    set target ""
    set setup -1e9
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "input"} {
        continue
      }
      set slack [get_property $point_pin slack_max]
      if {[string is double -strict $slack] && $slack > $setup} {
        set target [get_full_name $point_pin]
        set setup $slack
      }
    }
    if {$target eq "" || $setup < $eco_setup_floor} {
      note "round $round: $name has [format %.2f $hold] ps of hold slack, and at most $setup ps of setup slack on its path; left"
      continue
    }
    if {[dict exists $targets $target]} {
      continue
    }
    dict set targets $target 1
    lappend ends [list $name $hold $setup $target]
  }
  if {![llength $ends]} {
    break
  }
  foreach end $ends {
    lassign $end name hold setup target
    insert_buffer -buffer_cell $eco_delay_cell -load_pins [list $target] -buffer_name eco_hold_$added -net_name eco_hold_$added
    note [format "round %d: %s has %.2f ps of hold slack; %s eco_hold_%d put before %s, with %.2f ps of setup slack" \
      $round $name $hold $eco_delay_cell $added $target $setup]
    incr added
  }
  set result [pnr_edits_route $rules]
  note "round $round: $result"
}
global_route -end_incremental
# the edits take the fill out of every row, so it goes back
filler_placement $fill_cells
global_connect
check_placement -verbose
pnr_check_route $run_dir/eco/drc.rpt

# the links as sign-off will read the stage's last layout
if {[llength $hardened_blocks]} {
  read_signoff_parasitics $run_dir/eco/clock_final
  foreach line [report_block_links core_clk 0.0] {
    note "at the end of the stage, $line"
  }
}

pnr_extract_for_timing $rules
note "$added delay cells added"
close $log
report_stage eco
write_db $run_dir/eco.odb
