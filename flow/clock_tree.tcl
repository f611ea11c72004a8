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
# as bring the pin to the registers' mean arrival. A memory whose inputs have setup to
# spare stays up to early_limit ps ahead of that, keeping reserve ps of their slack, so
# that its inputs' hold takes fewer cells.
proc attach_to_register_tree {detached master delay_master early_limit reserve} {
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
    estimate_parasitics -placement
    set start [clock_arrival $pin slow]
    set slack [memory_input_slack [$iterm getInst]]
    set target [expr {$mean - 15.0}]
    set target [expr {min($target, max($target - $early_limit, $start + $reserve - $slack))}]
    for {set delays 0} {$delays < 20} {incr delays} {
      estimate_parasitics -placement
      set arrival [clock_arrival $pin slow]
      if {$arrival > $target} {
        break
      }
      set source [$tap_input getNet]
      $tap_input disconnect
      $tap_input connect [add_buffer ${name}_delay_$delays $delay_master [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by] $source]
    }
    [$block findInst $name] setDoNotTouch 1
    puts [format "clock: %s at %.1f ps against the registers' %.1f ps (inputs' setup slack %.1f ps at %.1f ps), from %s %.1f um away, %d delay cells" \
      $pin $arrival $mean $slack $start [[$best getNet] getName] [ord::dbu_to_microns $best_distance] $delays]
  }
}

# worst setup slack at a memory's inputs, in ps
proc memory_input_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
    if {[get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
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

# mean clock arrival at a block's port registers from its clock pin, at one corner, as its
# abstract gives it
proc block_port_clock {master corner} {
  set figure [open $::build_dir/$master/abstract/${master}_${corner}_port_clock.txt]
  set text [read $figure]
  close $figure
  if {![regexp {mean ([0-9.]+)} $text -> value]} {
    error "clock: no mean in the $corner port clock figure of $master"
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
# register tree moves to the trunk's end, so that the paths across the links share the
# trunk, and is held back there by delay cells until the top's link registers meet the
# blocks' port registers, whose clock the blocks' abstracts give, at the slow and the fast
# corner alike.
# every fourth register of the links to the blocks
proc link_registers {clock} {
  set registers {}
  set index 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[string match *u_link* [get_full_name $pin]] && [incr index] % 4 == 0} {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    error "clock: no link registers on $clock"
  }
  return $registers
}

# how far the top's link registers come ahead of the blocks' port registers, slow and fast
proc block_gaps {block_pins block_master link_registers} {
  set gaps {}
  foreach corner {slow fast} {
    set target [expr {[mean_arrival $block_pins $corner] + [block_port_clock $block_master $corner]}]
    set mean [mean_arrival $link_registers $corner]
    puts [format "clock: block port registers at %.1f ps, top link registers at %.1f ps (%s)" $target $mean $corner]
    lappend gaps [expr {$target - $mean}]
  }
  return $gaps
}

proc build_block_trunk {detached port points master leaf_master delay_master} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set register_loads [$port_net getITerms]

  # trunk along the points, from the port
  set net $port_net
  set index 0
  set taps {}
  foreach point $points {
    lassign [lmap value $point {uplevel #0 [list expr $value]}] x y
    set net [add_buffer ${port}_trunk_$index $master [expr {$::core_x + $x}] [expr {$::core_y + $y}] $net]
    lappend taps [list $net [expr {$::core_x + $x}] [expr {$::core_y + $y + 2.0}]]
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

  # The register tree joins the trunk at the last point that leaves the top's link
  # registers ahead of the blocks' port registers at both corners, and its root buffer
  # moves there.
  estimate_parasitics -placement
  set block_pins {}
  foreach entry $detached {
    set iterm [lindex $entry 0]
    lappend block_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  }
  set block_master [[[[lindex $detached 0 0] getInst] getMaster] getName]
  set link_registers [link_registers $port]
  foreach tap [lreverse $taps] {
    lassign $tap tap_net tap_x tap_y
    foreach load $register_loads {
      $load disconnect
      $load connect $tap_net
      if {[string match clkbuf_* [[$load getInst] getName]]} {
        [$load getInst] setLocation [ord::microns_to_dbu $tap_x] [ord::microns_to_dbu $tap_y]
      }
    }
    estimate_parasitics -placement
    set gaps [block_gaps $block_pins $block_master $link_registers]
    puts [format "clock: register tree at trunk point %.1f um, %.1f ps ahead (slow), %.1f ps (fast)" $tap_x {*}$gaps]
    if {[tcl::mathfunc::min {*}$gaps] >= 0.0} {
      break
    }
  }
  # then delay cells at the tap, while they bring the worse corner closer
  set root $tap_net
  set delays 0
  set cost [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
  while {([lindex $gaps 0] + [lindex $gaps 1]) / 2 > 0.0 && $delays < 40} {
    set delayed [add_buffer ${port}_delay_$delays $delay_master $tap_x $tap_y $root]
    foreach load $register_loads {
      $load disconnect
      $load connect $delayed
    }
    estimate_parasitics -placement
    set next_gaps [block_gaps $block_pins $block_master $link_registers]
    set next_cost [tcl::mathfunc::max {*}[lmap gap $next_gaps {expr {abs($gap)}}]]
    if {$next_cost > $cost} {
      foreach load $register_loads {
        $load disconnect
        $load connect $root
      }
      odb::dbInst_destroy [$block findInst ${port}_delay_$delays]
      odb::dbNet_destroy $delayed
      estimate_parasitics -placement
      break
    }
    set root $delayed
    set gaps $next_gaps
    set cost $next_cost
    incr delays
  }
  puts [format "clock: top link registers %.1f ps ahead of the blocks' port registers (slow), %.1f ps (fast)" {*}$gaps]
  if {$cost > 30.0} {
    error [format "clock: the top's link registers stay %.1f ps from the blocks' port registers" $cost]
  }
  puts "clock: $delays delay cells at the register tree's root"

  foreach inst [$block getInsts] {
    if {[string match ${port}_trunk_* [$inst getName]] || [string match ${port}_branch_* [$inst getName]] ||
        [string match ${port}_leaf_* [$inst getName]] || [string match ${port}_delay_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
