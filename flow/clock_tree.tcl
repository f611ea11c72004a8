# memory and block clock pins, taken off the clock port's net before the tree is built
proc detach_clock_pins {masters ports} {
  set block [ord::get_db_block]
  set detached {}
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in $masters} {
        lappend detached [list $iterm $port]
        $iterm disconnect
      }
    }
  }
  return $detached
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[$iterm getAvgXY] ne "0"} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A memory's clock pin joins the register tree at the nearest ungated buffer that is
# early enough, through a buffer at the pin and as many delay cells behind that buffer
# as bring the pin to the registers' mean arrival.
proc attach_to_register_tree {detached master delay_master} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set mean [mean_arrival [sample_registers core_clk] slow]
  foreach entry $detached {
    lassign $entry iterm root
    lassign [iterm_location $iterm] x y
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [clock_root_name [$output getNet]] ne $root} {
        continue
      }
      lassign [$inst getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best ne "" && $distance >= $best_distance} {
        continue
      }
      set pin [string map {\\ ""} [$inst getName]]/Y
      if {[clock_arrival $pin slow] > $mean - 60.0} {
        continue
      }
      set best $output
      set best_distance $distance
    }
    if {$best eq ""} {
      error "clock: no early ungated buffer of $root for [[$iterm getInst] getName]"
    }
    set name [string map {\\ "" [ _ ] _ . _} [[$iterm getInst] getName]]_clock
    set tap [add_buffer $name $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$best getNet]]
    $iterm connect $tap
    set pin [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    set tap_input [[$block findInst $name] findITerm A]
    lassign [[$best getInst] getLocation] bx by
    for {set delays 0} {$delays < 20} {incr delays} {
      estimate_parasitics -placement
      set arrival [clock_arrival $pin slow]
      if {$arrival > $mean - 15.0} {
        break
      }
      set source [$tap_input getNet]
      $tap_input disconnect
      $tap_input connect [add_buffer ${name}_delay_$delays $delay_master [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by] $source]
    }
    [$block findInst $name] setDoNotTouch 1
    puts [format "clock: %s at %.1f ps against the registers' %.1f ps, from %s %.1f um away, %d delay cells" \
      $pin $arrival $mean [[$best getNet] getName] [ord::dbu_to_microns $best_distance] $delays]
  }
}

# every sixteenth register of a clock stands for the mean
proc sample_registers {clock} {
  set registers {}
  set index 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[incr index] % 16 == 0 && ![get_property [$pin instance] is_macro]} {
      lappend registers $pin
    }
  }
  return $registers
}

# the clock port whose tree drives a net through buffers and inverters alone; none
# behind a clock gate, whose enable a memory must not share
proc clock_root_name {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc add_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set at [string first "(core_clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length "(core_clk ^) r "]}] end] %f:%f early late] != 2} {
    error "clock: no arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

# internal clock latency of a block at one corner, from its timing view
proc block_latency {master corner} {
  set view [open $::build_dir/$master/abstract/${master}_$corner.lib]
  set text [read $view]
  close $view
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $text -> value]} {
    error "clock: no max_clock_tree_path in the $corner view of $master"
  }
  return $value
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The blocks' clock pins hang on a trunk of their own: from the clock pin along the given
# points to the centre, then a branch to each side and a buffer under each pin. The
# register tree is then held back by delay cells at its root until its registers' mean
# arrival meets the blocks' registers, whose latency the blocks' views give, at the
# slow and the fast corner alike.
proc build_block_trunk {detached port points master leaf_master delay_master} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set register_loads [$port_net getITerms]

  # trunk along the points, from the port
  set net $port_net
  set index 0
  foreach point $points {
    lassign [lmap value $point {uplevel #0 [list expr $value]}] x y
    set net [add_buffer ${port}_trunk_$index $master [expr {$::core_x + $x}] [expr {$::core_y + $y}] $net]
    set trunk_y [expr {$::core_y + $y}]
    set centre_x [expr {$::core_x + $x}]
    incr index
  }

  # a branch for each side of the centre, and a leaf under each pin
  set sides {}
  foreach entry $detached {
    set iterm [lindex $entry 0]
    lassign [iterm_location $iterm] x y
    set side [expr {[ord::dbu_to_microns $x] < $centre_x ? "west" : "east"}]
    dict lappend sides $side $iterm
  }
  dict for {side iterms} $sides {
    set xs [lmap iterm $iterms {ord::dbu_to_microns [lindex [iterm_location $iterm] 0]}]
    set branch_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set branch [add_buffer ${port}_branch_$side $master $branch_x $trunk_y $net]
    foreach iterm $iterms {
      set leaf_x [ord::dbu_to_microns [lindex [iterm_location $iterm] 0]]
      set name ${port}_leaf_[string map {\\ "" [ _ ] _ . _} [[$iterm getInst] getName]]
      set leaf [add_buffer $name $leaf_master $leaf_x $trunk_y $branch]
      $iterm connect $leaf
    }
  }

  # hold the register tree back at its root
  estimate_parasitics -placement
  set block_pins {}
  foreach entry $detached {
    set iterm [lindex $entry 0]
    lappend block_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  }
  set block_master [[[[lindex $detached 0 0] getInst] getMaster] getName]
  set registers [sample_registers $port]
  set root $port_net
  set delays 0
  for {set step 0} {$step < 40} {incr step} {
    set target [expr {[mean_arrival $block_pins slow] + [block_latency $block_master slow]}]
    set mean [mean_arrival $registers slow]
    set gap [expr {$target - $mean}]
    set fast_target [expr {[mean_arrival $block_pins fast] + [block_latency $block_master fast]}]
    set fast_mean [mean_arrival $registers fast]
    puts [format "clock: block registers at %.1f ps, top registers at %.1f ps (slow); %.1f and %.1f ps (fast)" \
      $target $mean $fast_target $fast_mean]
    # the blocks' views scale otherwise than delay cells from slow to fast, so the
    # balance is on the mean of the two corners' gaps
    set gap [expr {($gap + $fast_target - $fast_mean) / 2}]
    if {$gap < 9.0} {
      break
    }
    # one more delay cell between the port and the register tree
    set cell [lindex $register_loads 0]
    lassign [iterm_location $cell] x y
    set delayed [add_buffer ${port}_delay_$delays $delay_master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $root]
    foreach load $register_loads {
      $load disconnect
      $load connect $delayed
    }
    set root $delayed
    incr delays
    estimate_parasitics -placement
  }
  if {$gap < -20.0} {
    error [format "clock: the top's registers come %.1f ps after the blocks' registers" [expr {-$gap}]]
  }
  puts "clock: $delays delay cells at the register tree's root"

  foreach inst [$block getInsts] {
    if {[string match ${port}_trunk_* [$inst getName]] || [string match ${port}_branch_* [$inst getName]] ||
        [string match ${port}_leaf_* [$inst getName]] || [string match ${port}_delay_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
