# Last hold misses on the routed design: a delay cell before each missing end whose
# setup slack can pay for it, placed and routed as an edit. Memory inputs count as missing below eco_memory_hold, and paths from input
# ports below eco_port_hold. An end whose setup slack is too small is left and reported.
source flow/setup.tcl
source flow/clock_tree.tcl
source flow/port_hold.tcl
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

# Slew on long nets: sign-off's extraction can read a long net's slew over the limit
# where the flow's own reads it well under. Where a level sets eco_slew_margin, the nets
# within that share of their limit are repaired first.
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
  # a second pass reads the routed result of the first, since the moves of the masters
  # are measured one kind at a time
  for {set pass 1} {$pass <= 2} {incr pass} {
    set swapped [trim_block_clocks core_clk $eco_root_masters $eco_branch_masters $eco_leaf_masters 0.0]
    foreach swap $swapped {
      note "clock trim, pass $pass: $swap"
    }
    if {![llength $swapped]} {
      break
    }
    set result [pnr_edits_route $rules]
    note "clock trim, pass $pass: $result"
    read_signoff_parasitics $run_dir/eco/clock_trimmed_$pass
    foreach line [report_block_links core_clk 0.0] {
      note "after the clock trim, pass $pass: $line"
    }
  }
  if {![info exists eco_signoff_extraction] || !$eco_signoff_extraction} {
    pnr_extract_for_timing $rules
  }
}

# the early branches of the AXI4 inputs' registers, trimmed on the routed layout
if {[info exists clock_early_ports]} {
  set swapped [trim_early_branches $clock_early $clock_early_limit [concat $clock_delay_buffer $clock_trim_buffers] \
    $eco_leaf_masters]
  foreach swap $swapped {
    note "early branch trim: $swap"
  }
  if {[llength $swapped]} {
    set result [pnr_edits_route $rules]
    note "early branch trim: $result"
    eco_parasitics early_trimmed
  }
}

# Hold cells on the ports' paths, each where it delays only the ends that need it, and the
# masters on each path from the ports that is short of setup or hold set for both, where a
# level names the ports (flow/port_hold.tcl). The setup step below then takes the paths
# that remain short.
if {[info exists port_hold_ports]} {
  set changed 0
  foreach line [concat [port_hold_split $port_hold_ports $port_hold_setup $eco_port_hold $port_hold_masters eco_hold_split] \
      [port_hold_balance $port_hold_ports $port_hold_setup $eco_port_hold $port_hold_masters eco_hold_own]] {
    note "port hold cells: $line"
    if {[regexp {^(split|balanced):} $line]} {
      incr changed
    }
  }
  if {$changed} {
    set result [pnr_edits_route $rules]
    note "port hold cells, $changed changed: $result"
    eco_parasitics port_hold
  }
}

# Setup where it runs short: where a level sets eco_vt_setup, each cell of a path with
# less setup slack than that takes the master of its function, of any drive and of LVT or
# SLVT, that gives the path's end the most setup slack, keeping the end's hold slack
# (eco_port_hold on paths from ports, else 0) and, for SLVT, vt_hold_floor ps of hold
# through the cell at the fast corner. Hold cells keep their masters.
proc function_masters {master} {
  if {![regexp {^([A-Z0-9]+?)(x[0-9p]+[a-zA-Z]*)_ASAP7_75t_(R|L|SL)$} $master -> function drive flavour]} {
    return {}
  }
  # a delay cell that repair used as a buffer may take a buffer's master
  if {[regexp {^HB[0-9]+$} $function]} {
    set function BUF
  }
  set pattern "^$function"
  append pattern {x[0-9p]+[a-zA-Z]*_ASAP7_75t_(L|SL)$}
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[regexp $pattern $name] && ![regexp {x1p|xp} $name]} {
        lappend masters $name
      }
    }
  }
  return $masters
}
if {[info exists eco_vt_setup]} {
  set swaps {}
  set short_paths [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $eco_vt_setup]
  # The top's side of a link into a block must also keep within the block's budget, which
  # the block's view does not show: where a level sets eco_link_budgets (pin patterns and
  # their budgets, the first match counting), the path into each block input whose data
  # arrive at slow within eco_link_margin of its budget after the block's port registers'
  # mean clock is taken too.
  if {[info exists eco_link_budgets] && [llength $hardened_blocks]} {
    foreach block_master $hardened_blocks {
      foreach block_cell [get_cells -filter "ref_name == $block_master" *] {
        set block_name [get_full_name $block_cell]
        set clock_pin [get_pins $block_name/[lindex $clock_ports 0]]
        set reference [expr {[clock_arrival [get_full_name $clock_pin] slow] +
          [block_port_clock $block_master slow [clock_slew [get_full_name $clock_pin] slow]]}]
        foreach pin [get_pins -of_objects $block_cell -filter "direction == input"] {
          # the first pattern that matches counts, an empty budget for none
          set link_budget ""
          set matched 0
          foreach {pattern budget} $eco_link_budgets {
            if {!$matched && [string match $pattern [get_property $pin name]]} {
              set link_budget $budget
              set matched 1
            }
          }
          set arrival [get_property $pin arrival_max]
          if {$link_budget eq "" || ![string is double -strict $arrival] ||
              $arrival - $reference <= $link_budget - $eco_link_margin} {
            continue
          }
          lappend short_paths {*}[find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
          note [format "link: %s arrives %.1f ps after the port registers' mean at slow, budget %.1f ps" \
            [get_full_name $pin] [expr {$arrival - $reference}] $link_budget]
        }
      }
    }
  }
  foreach path $short_paths {
    set end_pin [get_property $path endpoint]
    set end [get_full_name $end_pin]
    set end_hold [expr {[get_property [get_property $path startpoint] is_port] ? $eco_port_hold : 0.0}]
    # the driving cells of the path, and the capturing register, whose setup time the
    # faster flavour also shortens
    set pins [lmap point [get_property $path points] {get_property $point pin}]
    foreach pin $pins {
      if {[get_property $pin direction] ne "output" && $pin ne [lindex $pins end]} {
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      if {![llength $cell] || [get_property $cell is_macro]} {
        continue
      }
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[regexp {^(eco_)?hold} $name] || [lsearch -exact $swaps $name] >= 0} {
        continue
      }
      # a clock gate that ends the path only takes its own drive in SLVT, which shortens
      # its enable's setup and moves its registers by a few ps
      set candidates [function_masters $master]
      if {[string match ICG* $master]} {
        if {$pin ne [lindex $pins end] || ![regexp {^(.*_75t_)(R|L)$} $master -> stem]} {
          continue
        }
        set candidates [list ${stem}SL]
      }
      set best [list $master [get_property $end_pin slack_max]]
      # an end already under its hold aim may not lose more
      set hold_floor [expr {min($end_hold, [get_property $end_pin slack_min])}]
      foreach candidate $candidates {
        if {$candidate eq $master} {
          continue
        }
        replace_cell $name $candidate
        set setup [get_property $end_pin slack_max]
        set hold [get_property $end_pin slack_min]
        set floor [expr {[string match *_75t_SL $candidate] ? $vt_hold_floor : 0.0}]
        # a gate's own hold is its enable's, since its output is the gated clock
        set through [expr {[string match ICG* $master] ? $hold : [worst_pin_slack $cell slack_min]}]
        if {$setup > [lindex $best 1] + 0.1 && $hold >= $hold_floor && $through >= $floor} {
          set best [list $candidate $setup]
        }
      }
      replace_cell $name [lindex $best 0]
      if {[lindex $best 0] ne $master} {
        lappend swaps $name
        note [format "setup: %s %s to %s on the path to %s, %.2f ps of setup there" $name $master [lindex $best 0] $end [lindex $best 1]]
      }
    }
  }
  if {[llength $swaps]} {
    set result [pnr_edits_route $rules]
    note "setup, [llength $swaps] cells: $result"
    eco_parasitics setup_masters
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
    # The cell goes before the pin of the path where setup has most to spare, and of pins
    # with equal setup before the last, which delays the fewest other ends: ahead of logic
    # that several ends share, it would cost setup at ends that need no hold. An end of a
    # path from a register takes the cell at the end pin itself where its setup pays for
    # it, since a cell on one input of the gate before it delays only the paths through
    # that input, and the other inputs' paths then take rounds of their own.
    set target ""
    set setup -1e9
    set end_setup [get_property $pin slack_max]
    if {!$from_port && [string is double -strict $end_setup] && $end_setup >= $eco_setup_floor} {
      set target $name
      set setup $end_setup
    }
    if {$target eq ""} {
      foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "input"} {
          continue
        }
        set slack [get_property $point_pin slack_max]
        if {[string is double -strict $slack] && $slack >= $setup} {
          set target [get_full_name $point_pin]
          set setup $slack
        }
      }
    }
    # a port's path short of setup for a delay cell may take a smaller cell where a level
    # names one, with eco_fine_setup_floor ps of setup to pay for it
    set cell_master $eco_delay_cell
    if {$target ne "" && $setup < $eco_setup_floor && $from_port && [info exists eco_fine_delay_cell] &&
        $setup >= $eco_fine_setup_floor} {
      set cell_master $eco_fine_delay_cell
    } elseif {$target eq "" || $setup < $eco_setup_floor} {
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
    lappend ends [list $name $hold $setup $target $cell_master]
  }
  if {![llength $ends]} {
    break
  }
  foreach end $ends {
    lassign $end name hold setup target cell_master
    insert_buffer -buffer_cell $cell_master -load_pins [list $target] -buffer_name eco_hold_$added -net_name eco_hold_$added
    note [format "round %d: %s has %.2f ps of hold slack; %s eco_hold_%d put before %s, with %.2f ps of setup slack" \
      $round $name $hold $cell_master $added $target $setup]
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

# Hold of wire in place of cells at the input ports. The kit's extraction gives one set
# of wire RC to the slow and the fast corner, so a ps of hold made of wire costs a ps of
# setup at slow, where a delay cell's costs two to three. Where a level sets
# eco_wire_ports, each chain of hold cells on a path from those ports with less than
# eco_wire_setup ps of setup (eco_recover_setup if unset) keeps its first cell as a
# buffer of eco_wire_masters, moved off the line from its driver to its loads so that the
# two wires give the hold that the cells gave. It follows the setup recovery, whose faster
# masters gain more where the cells hold more than the ports need.
proc wire_chained {from to} {
  set block [ord::get_db_block]
  set net [[[$block findInst $from] findITerm Y] getNet]
  return [expr {[$net getITermCount] == 2 && [$net getBTermCount] == 0 &&
    [[[$block findInst $to] findITerm A] getNet] eq $net}]
}

# wire delay at the hold corner ahead of and behind a buffer, on its worst hold path
proc wire_delay {name} {
  set points [get_property [find_timing_paths -path_delay min -through [get_pins $name/Y]] points]
  set arrivals [lmap point $points {get_property $point arrival}]
  set pins [lmap point $points {get_full_name [get_property $point pin]}]
  set input [lsearch -exact $pins $name/A]
  return [expr {[lindex $arrivals $input] - [lindex $arrivals $input-1] +
    [lindex $arrivals $input+2] - [lindex $arrivals $input+1]}]
}

proc wire_place {name centre axis side distance} {
  set core [[ord::get_db_block] getCoreArea]
  lassign $centre x y
  if {$axis eq "x"} {
    set x [expr {min(max($x + $side * $distance, [ord::dbu_to_microns [$core xMin]]), [ord::dbu_to_microns [$core xMax]] - 2.0)}]
  } else {
    set y [expr {min(max($y + $side * $distance, [ord::dbu_to_microns [$core yMin]]), [ord::dbu_to_microns [$core yMax]] - 2.0)}]
  }
  place_inst -name $name -location [list $x $y]
}

proc wire_distance {name centre} {
  lassign [[[ord::get_db_block] findInst $name] getLocation] x y
  return [expr {abs([ord::dbu_to_microns $x] - [lindex $centre 0]) + abs([ord::dbu_to_microns $y] - [lindex $centre 1])}]
}

# the chain as it was: first cell's master and place, then the others behind it
proc wire_restore {kept cells} {
  lassign [lindex $cells 0] name master x y
  replace_cell $kept $master
  place_inst -name $kept -location [list $x $y]
  set previous $kept
  foreach cell [lrange $cells 1 end] {
    lassign $cell name master x y
    set net [get_nets -of_objects [get_pins $previous/Y]]
    insert_buffer -buffer_cell $master -net $net -location [list $x $y] -buffer_name $name -net_name ${name}_net
    # the new cell takes the old one's name back, since insert_buffer numbers its names
    set added [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $previous/Y]] -filter "direction == input"]]]
    if {$added ne $name} {
      [[ord::get_db_block] findInst $added] rename $name
    }
    set previous $name
  }
}

if {[info exists eco_wire_ports]} {
  set block [ord::get_db_block]
  set wire_aim [expr {[info exists eco_wire_setup] ? $eco_wire_setup : $eco_recover_setup}]
  # half a ps over the ports' hold, since the choice of master below moves in steps
  set wire_hold [expr {$eco_port_hold + 0.5}]

  # chains of hold cells on the setup paths under the aim
  set chains {}
  set claimed {}
  foreach path [find_timing_paths -path_delay max -from [get_ports $eco_wire_ports] -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max $wire_aim] {
    set found {}
    set chain {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {![regexp {^(eco_)?hold} $name] || ([llength $chain] && ![wire_chained [lindex $chain end] $name])} {
        lappend found $chain
        set chain {}
      }
      if {[regexp {^(eco_)?hold} $name]} {
        lappend chain $name
      }
    }
    lappend found $chain
    foreach chain $found {
      set taken 0
      foreach name $chain {
        if {[dict exists $claimed $name]} {
          set taken 1
        }
      }
      if {![llength $chain] || $taken} {
        continue
      }
      foreach name $chain {
        dict set claimed $name 1
      }
      lappend chains [list $chain [get_property $path endpoint] [get_property $path slack]]
    }
  }

  # each chain down to its first cell, moved as far off as the hold it lacks asks
  set scene [sta::cmd_scene]
  set wire_rc [expr {[rsz::wire_signal_resistance $scene] * [rsz::wire_signal_capacitance $scene]}]
  set edits {}
  foreach entry $chains {
    lassign $entry chain end setup
    set kept [lindex $chain 0]
    set cells {}
    foreach name $chain {
      lassign [[$block findInst $name] getLocation] x y
      lappend cells [list $name [get_property [get_cells $name] ref_name] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    set source [[[$block findInst $kept] findITerm A] getNet]
    if {[llength $chain] > 1} {
      remove_buffers [lrange $chain 1 end]
    }
    replace_cell $kept [lindex $eco_wire_masters 0]
    set loads {}
    foreach iterm [[[[$block findInst $kept] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [iterm_location $iterm]
      }
    }
    # a port may drive the chain without a cell between
    if {[$source getFirstOutput] ne "NULL"} {
      lassign [iterm_location [$source getFirstOutput]] driver_x driver_y
    } else {
      set box [[$source get1stBTerm] getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set load_x [expr {([::tcl::mathop::+ {*}[lmap xy $loads {lindex $xy 0}]]) / [llength $loads]}]
    set load_y [expr {([::tcl::mathop::+ {*}[lmap xy $loads {lindex $xy 1}]]) / [llength $loads]}]
    set centre [list [ord::dbu_to_microns [expr {($driver_x + $load_x) / 2}]] [ord::dbu_to_microns [expr {($driver_y + $load_y) / 2}]]]
    # off the line and into the core, away from its nearest edge
    set core [$block getCoreArea]
    lassign $centre x y
    set edges [list [list x 1 [expr {$x - [ord::dbu_to_microns [$core xMin]]}]] \
      [list x -1 [expr {[ord::dbu_to_microns [$core xMax]] - $x}]] \
      [list y 1 [expr {$y - [ord::dbu_to_microns [$core yMin]]}]] \
      [list y -1 [expr {[ord::dbu_to_microns [$core yMax]] - $y}]]]
    lassign [lindex [lsort -real -index 2 $edges] 0] axis side
    set hold [get_property [get_pins $kept/Y] slack_min]
    # two wires of the same length, each 0.5 rc d^2
    set distance [expr {sqrt(max(0.0, $wire_hold - $hold) / $wire_rc)}]
    wire_place $kept $centre $axis $side $distance
    lappend edits [list $kept $end $setup $centre $axis $side $cells $hold]
    note [format "wire padding: %s on the path to %s with %.2f ps of setup, %s kept as %s, %.2f ps of hold in place, put %.1f um off" \
      [join [lmap cell $cells {format "%s (%s)" [lindex $cell 0] [lindex $cell 1]}] ", "] [get_full_name $end] $setup \
      $kept [lindex $eco_wire_masters 0] $hold $distance]
  }

  if {[llength $edits]} {
    set result [pnr_edits_route $rules]
    note "wire padding: $result"
    eco_parasitics wire_placed

    # A weak driver pays for the first wire at the slow corner's rate, and can lose more
    # setup than the cells cost. Such a chain goes back as it was. The others move to the
    # distance that the layout asks for: the hold grows with the square of the distance
    # through the wires and about linearly through the driver's load.
    set kept_edits {}
    foreach edit $edits {
      lassign $edit kept end setup centre axis side cells in_place
      set hold [get_property [get_pins $kept/Y] slack_min]
      set distance [wire_distance $kept $centre]
      set delay [wire_delay $kept]
      set now [get_property $end slack_max]
      if {$now < $setup} {
        wire_restore $kept $cells
        note [format "wire padding: %s %.2f ps of wire at %.1f um, %.2f ps of setup against %.2f before; put back" \
          $kept $delay $distance $now $setup]
        continue
      }
      lappend kept_edits $edit
      if {abs($hold - $wire_hold) < 1.0 || $distance < 1.0 || $delay <= 0.0} {
        continue
      }
      set square [expr {$delay / ($distance * $distance)}]
      set linear [expr {max(0.0, $hold - $in_place - $delay) / $distance}]
      set lacking [expr {max(0.0, $wire_hold - $in_place)}]
      set target [expr {(sqrt($linear * $linear + 4.0 * $square * $lacking) - $linear) / (2.0 * $square)}]
      wire_place $kept $centre $axis $side $target
      note [format "wire padding: %s %.2f ps of wire at %.1f um, %.2f ps of hold; moved to %.1f um" \
        $kept $delay $distance $hold $target]
    }
    set result [pnr_edits_route $rules]
    note "wire padding: $result"
    eco_parasitics wire_moved

    # the buffer with the most setup that keeps the ports' hold, or else the most hold
    foreach edit $kept_edits {
      lassign $edit kept end setup centre axis side cells
      set output [get_pins $kept/Y]
      set master [get_property [get_cells $kept] ref_name]
      set best [list $master [get_property $output slack_min] [get_property $output slack_max]]
      foreach candidate $eco_wire_masters {
        replace_cell $kept $candidate
        set hold [get_property $output slack_min]
        set slack [get_property $output slack_max]
        lassign $best best_master best_hold best_setup
        if {($hold >= $eco_port_hold && ($best_hold < $eco_port_hold || $slack > $best_setup)) ||
            ($hold < $eco_port_hold && $best_hold < $eco_port_hold && $hold > $best_hold)} {
          set best [list $candidate $hold $slack]
        }
      }
      replace_cell $kept [lindex $best 0]
    }
    set result [pnr_edits_route $rules]
    note "wire padding: $result"
    eco_parasitics wire_sized

    # a chain that still misses the ports' hold or has lost setup goes back as it was
    set restored 0
    foreach edit $kept_edits {
      lassign $edit kept end setup centre axis side cells
      set hold [get_property [get_pins $kept/Y] slack_min]
      set now [get_property $end slack_max]
      if {$hold < $eco_port_hold || $now < $setup} {
        wire_restore $kept $cells
        incr restored
        note [format "wire padding: %s %.2f ps of hold and %.2f ps of setup against %.2f before; put back" \
          $kept $hold $now $setup]
        continue
      }
      note [format "wire padding: %s %s at %.1f um, %.2f ps of wire, %.2f ps of hold at its output, %s setup %.2f ps (%.2f before)" \
        $kept [get_property [get_cells $kept] ref_name] [wire_distance $kept $centre] [wire_delay $kept] \
        [get_property [get_pins $kept/Y] slack_min] [get_full_name $end] [get_property $end slack_max] $setup]
    }
    if {$restored} {
      set result [pnr_edits_route $rules]
      note "wire padding: $result"
      eco_parasitics wire_restored
    }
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
