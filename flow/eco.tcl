# Last hold misses on the routed design: a delay cell before each missing end whose
# setup slack can pay for it, placed and routed as an edit. Memory inputs count as missing below eco_memory_hold, and paths from input
# ports below eco_port_hold. An end whose setup slack is too small is left and reported.
source flow/setup.tcl
source flow/clock_tree.tcl
file mkdir $run_dir/eco
set rules $platform_dir/rcx_patterns.rules

# Where a level sets eco_signoff_extraction, the stage reads the layout as sign-off
# extracts it after each edit, and picks the budgets' reference register on that.
proc eco_parasitics {name} {
  global run_dir rules
  if {[info exists ::eco_signoff_extraction] && $::eco_signoff_extraction} {
    read_signoff_parasitics $run_dir/eco/$name
  } elseif {$name eq "opening"} {
    pnr_extract_for_timing $rules
  }
}
open_clocked_stage $run_dir/route.odb {eco_parasitics opening}
pnr_extraction_rules $rules
if {![info exists port_reference_corner]} {
  eco_parasitics opening
}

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
  eco_parasitics slew_repaired
}

# The blocks' clock next: once routed, the west blocks' clock pins arrive some ps after
# the east ones, which the tree's estimate did not show. The trim swaps the masters of the
# register tree's last delay cell and of the blocks' leaf buffers on the routed layout.
# It reads the layout as sign-off extracts it, so no allowance is left for sign-off.
if {[llength $hardened_blocks]} {
  if {![info exists eco_signoff_extraction] || !$eco_signoff_extraction} {
    read_signoff_parasitics $run_dir/eco/clock_trim
  }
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
  if {![info exists eco_signoff_extraction] || !$eco_signoff_extraction} {
    pnr_extract_for_timing $rules
  }
}

# the early branches of the AXI4 inputs' registers, trimmed on the routed layout
if {[info exists clock_early_ports]} {
  set swapped [trim_early_branches $clock_early [concat $clock_delay_buffer $clock_trim_buffers]]
  foreach swap $swapped {
    note "early branch trim: $swap"
  }
  if {[llength $swapped]} {
    set result [pnr_edits_route $rules]
    note "early branch trim: $result"
    eco_parasitics early_trimmed
  }
}

set added 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set ends {}
  set targets {}
  # Two cells on one path would each spend the setup slack read before either, so where
  # a level sets eco_path_once, an end whose path crosses one padded in this round waits
  # for the next.
  set padded {}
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
    if {[info exists eco_path_once] && $eco_path_once} {
      set path_pins {}
      set crossed 0
      foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {![get_property $point_pin is_port]} {
          lappend path_pins [get_full_name $point_pin]
          if {[dict exists $padded [get_full_name $point_pin]]} {
            set crossed 1
          }
        }
      }
      if {$crossed} {
        continue
      }
      foreach path_pin $path_pins {
        dict set padded $path_pin 1
      }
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
  eco_parasitics hold_round_$round
}

# Setup back from input ports' paths that repair padded past their hold: where a level
# sets eco_recover_ports, each hold cell on a path from those ports with less than
# eco_recover_setup ps of setup takes the master of eco_recover_masters that gives it
# the most setup and leaves every path through it eco_port_hold ps of hold.
if {[info exists eco_recover_ports]} {
  set swaps {}
  foreach path [find_timing_paths -path_delay max -from [get_ports $eco_recover_ports] -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max $eco_recover_setup] {
    set end [get_full_name [get_property $path endpoint]]
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {![llength $cell] || ![regexp {^(eco_)?hold} [get_full_name $cell]] ||
          [get_property [get_property $point pin] direction] ne "output"} {
        continue
      }
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      set output [get_property $point pin]
      set best [list $master [get_property $output slack_max]]
      foreach candidate $eco_recover_masters {
        if {$candidate eq $master} {
          continue
        }
        replace_cell $name $candidate
        set hold [get_property $output slack_min]
        set setup [get_property $output slack_max]
        if {$hold >= $eco_port_hold && $setup > [lindex $best 1]} {
          set best [list $candidate $setup]
        }
        replace_cell $name $master
      }
      if {[lindex $best 0] ne $master} {
        replace_cell $name [lindex $best 0]
        lappend swaps $name
        note [format "setup recovery: %s %s to %s on the path to %s, setup %.2f ps at its output" \
          $name $master [lindex $best 0] $end [lindex $best 1]]
      }
    }
  }
  if {[llength $swaps]} {
    set result [pnr_edits_route $rules]
    note "setup recovery: $result"
    eco_parasitics recovered
  }
}

# The edits after the first slew repair route some nets again, so where the stage reads
# sign-off's extraction the repair runs once more on the last layout.
if {[info exists eco_slew_margin] && [info exists eco_signoff_extraction] && $eco_signoff_extraction} {
  repair_design -slew_margin $eco_slew_margin
  set result [pnr_edits_route $rules]
  note "slew repair after the last edit: $result"
  eco_parasitics slew_last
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
