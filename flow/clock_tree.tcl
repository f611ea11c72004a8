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

# the register clock pins that a clock pin reaches through buffers and inverters
proc clock_sinks {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match *ICG* [[$inst getMaster] getName]]} {
    return [list $iterm]
  }
  set sinks {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      if {[$load getInst] ne $inst} {
        lappend sinks {*}[clock_sinks $load]
      }
    }
  }
  return $sinks
}

proc iterm_pin_name {iterm} {
  return [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# the first clock gate above a register's clock pin, or "" on the ungated tree
proc clock_gate_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getInst]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# buffers of the tree left without loads go
proc remove_unloaded_buffers {nets} {
  set block [ord::get_db_block]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads || $driver eq "" || ![string match clkbuf_* [$driver getName]]} {
        continue
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      if {$input ne "NULL"} {
        lappend next $input
      }
    }
    set nets $next
  }
}

# The registers that capture the given input ports, or the clock gate above them, move
# to branches of their own that reach them early ps ahead of the registers' mean at
# slow, and no more than limit ps ahead of it at any corner. Each branch is a buffer at
# its loads, fed from the nearest ungated tree buffer early enough, and as many delay
# cells behind that as bring it to the target, the last one from the trim list. A clock
# gate's registers lie so far below its clock pin that the nearest early tap can be the
# tree's root, and a chain of delay cells gains on the tree at the fast corner, where the
# tree's wires weigh more: a gate's branch is fed from the ungated tree buffer within
# reach um that is early enough and needs the fewest delay cells (the nearest one if
# none lies within reach), so that it follows the tree as far as it can. Clock gates
# reached only by their enable stay on the tree.

# how far a branch misses its aims: the ps by which its earliest register (slow, fast)
# lies more than limit ahead of the registers' mean at either corner, weighed far above
# the ps by which its registers' arrival at slow (aim) misses the target
proc early_cost {aim slow fast mean_slow mean_fast target limit} {
  set excess [expr {max(0.0, $mean_slow - $slow - $limit, $mean_fast - $fast - $limit)}]
  return [expr {1000.0 * $excess + abs($aim - $target)}]
}

proc attach_early_branches {ports early limit reach group_size master delay_master trim_masters} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set mean_slow [mean_arrival [sample_registers core_clk] slow]
  set mean_fast [mean_arrival [sample_registers core_clk] fast]
  set target [expr {$mean_slow - $early}]

  # groups of clock pins to move: a clock gate's, or a leaf net's ungated registers
  set groups {}
  set seen {}
  foreach pin [get_fanout -from [get_ports $ports] -endpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock"]
    if {![llength $clock_pin]} {
      continue
    }
    set iterm [sta::sta_to_db_pin [lindex $clock_pin 0]]
    if {[dict exists $seen [iterm_pin_name $iterm]]} {
      continue
    }
    dict set seen [iterm_pin_name $iterm] 1
    set gate [clock_gate_above $iterm]
    if {$gate ne ""} {
      set key gate:[$gate getName]
      if {![dict exists $groups $key]} {
        dict set groups $key [list [$gate findITerm CLK]]
      }
    } elseif {[clock_root_name [$iterm getNet]] eq "core_clk"} {
      lassign [iterm_location $iterm] x y
      set cell_size [ord::microns_to_dbu $group_size]
      dict lappend groups area:[expr {$x / $cell_size}]_[expr {$y / $cell_size}] $iterm
    }
  }

  set index 0
  set old_nets {}
  dict for {key iterms} $groups {
    # where the loads sit, and how far below the moved pins the registers lie
    set xs {}
    set ys {}
    set offsets {}
    set registers 0
    foreach iterm $iterms {
      lassign [iterm_location $iterm] x y
      lappend xs $x
      lappend ys $y
      set sinks [clock_sinks $iterm]
      if {[string match gate:* $key]} {
        set sinks {}
        foreach load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend sinks {*}[clock_sinks $load]
          }
        }
      }
      incr registers [llength $sinks]
      set moved [clock_arrival [iterm_pin_name $iterm] slow]
      foreach sink [lrange $sinks 0 15] {
        lappend offsets [expr {[clock_arrival [iterm_pin_name $sink] slow] - $moved}]
      }
    }
    set below [expr {[llength $offsets] ? [tcl::mathop::+ {*}$offsets] / [llength $offsets] : 0.0}]
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    # the ungated tree buffer that leaves room for the branch buffer: the latest within
    # reach, else the nearest
    set nearest ""
    set latest ""
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]] && ![string match core_clk_delay_* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [clock_root_name [$output getNet]] ne "core_clk"} {
        continue
      }
      if {[lsearch -exact [lmap iterm $iterms {$iterm getNet}] [$output getNet]] >= 0} {
        continue
      }
      set arrival [clock_arrival [string map {\\ ""} [$inst getName]]/Y slow]
      if {$arrival > $target - $below - 40.0} {
        continue
      }
      lassign [$inst getLocation] bx by
      set distance [expr {abs($bx - $cx) + abs($by - $cy)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $output $distance $arrival]
      }
      if {$distance <= [ord::microns_to_dbu $reach] && ($latest eq "" || $arrival > [lindex $latest 2])} {
        set latest [list $output $distance $arrival]
      }
    }
    if {$nearest eq ""} {
      error "clock: no early ungated buffer for $key"
    }
    lassign [expr {$latest ne "" && [string match gate:* $key] ? $latest : $nearest}] best best_distance

    set name core_clk_early_$index
    foreach iterm $iterms {
      lappend old_nets [$iterm getNet]
      $iterm disconnect
    }
    set tap [add_buffer $name $master [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] [$best getNet]]
    foreach iterm $iterms {
      $iterm connect $tap
    }
    set tap_input [[$block findInst $name] findITerm A]
    lassign [[$best getInst] getLocation] bx by
    set probe [iterm_pin_name [lindex $iterms 0]]

    # delay cells until the target, the last of them from the trim list
    set delays 0
    estimate_parasitics -placement
    set arrival [expr {[clock_arrival $probe slow] + $below}]
    set below_fast [expr {$below * $mean_fast / $mean_slow}]
    while {$arrival < $target && $delays < 30} {
      set source [$tap_input getNet]
      $tap_input disconnect
      set delayed [add_buffer ${name}_delay_$delays $delay_master [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by] $source]
      $tap_input connect $delayed
      incr delays
      estimate_parasitics -placement
      set arrival [expr {[clock_arrival $probe slow] + $below}]
    }
    if {$delays} {
      set last ${name}_delay_[expr {$delays - 1}]
      set choice [list $delay_master [early_cost $arrival $arrival [expr {[clock_arrival $probe fast] + $below_fast}] \
        $mean_slow $mean_fast $target $limit]]
      # the last cell out
      set inst [$block findInst $last]
      set before [[$inst findITerm A] getNet]
      set after [[$inst findITerm Y] getNet]
      $tap_input disconnect
      $tap_input connect $before
      estimate_parasitics -placement
      set slow [expr {[clock_arrival $probe slow] + $below}]
      set cost [early_cost $slow $slow [expr {[clock_arrival $probe fast] + $below_fast}] $mean_slow $mean_fast $target $limit]
      $tap_input disconnect
      $tap_input connect $after
      if {$cost < [lindex $choice 1]} {
        set choice [list "" $cost]
      }
      foreach trim_master $trim_masters {
        replace_cell $last $trim_master
        estimate_parasitics -placement
        set slow [expr {[clock_arrival $probe slow] + $below}]
        set cost [early_cost $slow $slow [expr {[clock_arrival $probe fast] + $below_fast}] $mean_slow $mean_fast $target $limit]
        if {$cost < [lindex $choice 1]} {
          set choice [list $trim_master $cost]
        }
      }
      if {[lindex $choice 0] eq ""} {
        $tap_input disconnect
        $tap_input connect $before
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $after
        incr delays -1
      } else {
        replace_cell $last [lindex $choice 0]
      }
      estimate_parasitics -placement
      set arrival [expr {[clock_arrival $probe slow] + $below}]
    }
    foreach inst [$block getInsts] {
      if {[string match ${name}* [$inst getName]]} {
        $inst setDoNotTouch 1
      }
    }
    set fast [expr {[clock_arrival $probe fast] + $below_fast}]
    puts [format "clock: early branch %s for %s, %d registers, at %.1f ps against the registers' %.1f ps (slow), about %.1f against %.1f (fast), from %s %.1f um away, %d delay cells" \
      $name $key $registers $arrival $mean_slow $fast $mean_fast [[$best getNet] getName] [ord::dbu_to_microns $best_distance] $delays]
    incr index
  }
  remove_unloaded_buffers [lsort -unique $old_nets]
}

# the register clock pins below an early branch's buffer
proc early_branch_sinks {name} {
  set block [ord::get_db_block]
  set sinks {}
  foreach load [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
      foreach gated [[[[$load getInst] findITerm GCLK] getNet] getITerms] {
        if {[$gated isInputSignal]} {
          lappend sinks {*}[clock_sinks $gated]
        }
      }
    } else {
      lappend sinks {*}[clock_sinks $load]
    }
  }
  return $sinks
}

# Once routed, each early branch's last delay cell and its buffer at the loads take the
# masters of the given lists that bring the branch's registers closest to early ps ahead
# of the registers' mean at slow, with none of them more than limit ps ahead of the mean
# at either corner, since sign-off holds the port registers within 5% of the period of
# their mean at every corner, and the fast corner's lead is the larger.
proc early_branch_figures {name sinks probes} {
  set figures {}
  foreach corner {slow fast} {
    set arrivals [lmap pin $sinks {clock_arrival $pin $corner}]
    lappend figures [tcl::mathfunc::min {*}$arrivals]
  }
  lappend figures [mean_arrival $probes slow]
  return $figures
}

proc trim_early_branches {early limit delay_masters buffer_masters} {
  set block [ord::get_db_block]
  set means {}
  foreach corner {slow fast} {
    dict set means $corner [mean_arrival [sample_registers core_clk] $corner]
  }
  set target [expr {[dict get $means slow] - $early}]
  set changed {}
  foreach inst [$block getInsts] {
    if {![regexp {^core_clk_early_(\d+)$} [$inst getName] -> index]} {
      continue
    }
    set name [$inst getName]
    set sinks [lmap sink [early_branch_sinks $name] {iterm_pin_name $sink}]
    set probes [lrange $sinks 0 15]
    set last ""
    for {set delay 0} {[$block findInst ${name}_delay_$delay] ne "NULL"} {incr delay} {
      set last ${name}_delay_$delay
    }
    # the cells to trim and the masters that each may take
    set knobs [list [list $name [[$inst getMaster] getName] $buffer_masters]]
    if {$last ne ""} {
      lappend knobs [list $last [[[$block findInst $last] getMaster] getName] $delay_masters]
    }
    set choices {{}}
    foreach knob $knobs {
      set next {}
      foreach choice $choices {
        foreach master [lindex $knob 2] {
          lappend next [concat $choice [list $master]]
        }
      }
      set choices $next
    }
    lassign [early_branch_figures $name $sinks $probes] slow fast mean
    set before [list $slow $fast $mean]
    set best [list [lmap knob $knobs {lindex $knob 1}] [early_cost $mean $slow $fast [dict get $means slow] [dict get $means fast] $target $limit] $before]
    foreach choice $choices {
      foreach knob $knobs master $choice {
        swap_master [lindex $knob 0] $master
      }
      set figures [early_branch_figures $name $sinks $probes]
      lassign $figures slow fast mean
      set cost [early_cost $mean $slow $fast [dict get $means slow] [dict get $means fast] $target $limit]
      if {$cost < [lindex $best 1] - 0.05} {
        set best [list $choice $cost $figures]
      }
    }
    foreach knob $knobs master [lindex $best 0] {
      swap_master [lindex $knob 0] $master
      if {$master ne [lindex $knob 1]} {
        lappend changed "[lindex $knob 0] [lindex $knob 1] to $master"
      }
    }
    lassign $before slow fast mean
    lassign [lindex $best 2] new_slow new_fast new_mean
    puts [format "clock: early branch %s at %.1f ps (slow), %.1f ps with %s, against the registers' %.1f ps; earliest register %.1f ps ahead at slow and %.1f at fast, %.1f and %.1f after (limit %.1f)" \
      $name $mean $new_mean [join [lindex $best 0] " and "] [dict get $means slow] [expr {[dict get $means slow] - $slow}] \
      [expr {[dict get $means fast] - $fast}] [expr {[dict get $means slow] - $new_slow}] [expr {[dict get $means fast] - $new_fast}] $limit]
  }
  return $changed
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
proc block_port_clock {master corner slew} {
  set figure [open $::build_dir/$master/abstract/${master}_${corner}_port_clock.txt]
  set text [read $figure]
  close $figure
  if {![regexp {registers \d+ min [0-9.]+ mean ([0-9.]+)} $text -> ideal] ||
      ![regexp {input slew ([0-9.]+) ps: mean ([0-9.]+)} $text -> ramp sloped]} {
    error "clock: no means in the $corner port clock figure of $master"
  }
  return [expr {$ideal + ($sloped - $ideal) * $slew / $ramp}]
}

# the late rising slew at a pin, at one corner, in ps
proc clock_slew {pin corner} {
  with_output_to_variable text [list report_slews -scene $corner -digits 6 $pin]
  if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "clock: no slew at $pin"
  }
  return $late
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The blocks' clock pins hang on a trunk of their own: from the clock pin along the given
# points to the centre, then an arm with repeaters to a branch on each side and a buffer
# under each pin. The register tree moves to the trunk's last point that leaves its link
# registers ahead, so that the paths across the links share the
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

# how far the top's link registers come ahead of the blocks' port registers, slow and fast,
# less the allowance by which sign-off reads the blocks' side later than the layout does
proc block_gaps {block_pins block_master link_registers} {
  set gaps {}
  foreach corner {slow fast} {
    set ports {}
    foreach pin $block_pins {
      lappend ports [expr {[clock_arrival $pin $corner] + [block_port_clock $block_master $corner [clock_slew $pin $corner]]}]
    }
    set target [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}]
    set mean [mean_arrival $link_registers $corner]
    puts [format "clock: block port registers at %.1f ps, top link registers at %.1f ps (%s)" $target $mean $corner]
    lappend gaps [expr {$target - $mean + $::clock_link_allowance}]
  }
  return $gaps
}

proc build_block_trunk {detached port points arm_step master leaf_master delay_master trim_masters} {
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
    # Repeaters split the arm from the centre to the branch into runs of at most
    # arm_step um. Past the register tree's tap the blocks' clock runs alone, and a long
    # wire there is read 30 to 35% faster by the layout's extraction than by sign-off's
    # and scales less from slow to fast than the delay cells that the register tree
    # waits behind.
    set runs [expr {max(1, int(ceil(abs($branch_x - $centre_x) / $arm_step)))}]
    set arm $net
    for {set index 1} {$index < $runs} {incr index} {
      set arm_x [expr {$centre_x + ($branch_x - $centre_x) * $index / $runs}]
      set arm [add_buffer ${port}_arm_${side}_$index $master $arm_x $trunk_y $arm]
    }
    set branch [add_buffer ${port}_branch_$side $master $branch_x $trunk_y $arm]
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
  # A delay cell of the tree's delay master moves the register tree by about 23 ps at
  # slow, so the balance ends on the cell of the trim list, in place of the last delay
  # cell or after it, that brings the worse corner closest.
  set best [list "" $cost $gaps]
  foreach trim_master $trim_masters {
    if {$delays > 0} {
      set last [$block findInst ${port}_delay_[expr {$delays - 1}]]
      replace_cell [$last getName] $trim_master
      estimate_parasitics -placement
      set trim_gaps [block_gaps $block_pins $block_master $link_registers]
      set trim_cost [tcl::mathfunc::max {*}[lmap gap $trim_gaps {expr {abs($gap)}}]]
      if {$trim_cost < [lindex $best 1]} {
        set best [list [list replace $trim_master] $trim_cost $trim_gaps]
      }
      replace_cell [$last getName] $delay_master
    }
    set delayed [add_buffer ${port}_delay_trim $trim_master $tap_x $tap_y $root]
    foreach load $register_loads {
      $load disconnect
      $load connect $delayed
    }
    estimate_parasitics -placement
    set trim_gaps [block_gaps $block_pins $block_master $link_registers]
    set trim_cost [tcl::mathfunc::max {*}[lmap gap $trim_gaps {expr {abs($gap)}}]]
    if {$trim_cost < [lindex $best 1]} {
      set best [list [list append $trim_master] $trim_cost $trim_gaps]
    }
    foreach load $register_loads {
      $load disconnect
      $load connect $root
    }
    odb::dbInst_destroy [$block findInst ${port}_delay_trim]
    odb::dbNet_destroy $delayed
  }
  lassign $best choice cost gaps
  if {$choice ne ""} {
    lassign $choice how trim_master
    if {$how eq "replace"} {
      replace_cell ${port}_delay_[expr {$delays - 1}] $trim_master
      puts "clock: $trim_master takes the last delay cell's place"
    } else {
      set root [add_buffer ${port}_delay_trim $trim_master $tap_x $tap_y $root]
      foreach load $register_loads {
        $load disconnect
        $load connect $root
      }
      puts "clock: $trim_master after the delay cells"
    }
  }
  estimate_parasitics -placement
  puts [format "clock: top link registers %.1f ps ahead of the blocks' port registers (slow), %.1f ps (fast)" {*}$gaps]
  if {$cost > 30.0} {
    error [format "clock: the top's link registers stay %.1f ps from the blocks' port registers" $cost]
  }
  puts "clock: $delays delay cells at the register tree's root"

  foreach inst [$block getInsts] {
    if {[string match ${port}_trunk_* [$inst getName]] || [string match ${port}_branch_* [$inst getName]] ||
        [string match ${port}_arm_* [$inst getName]] ||
        [string match ${port}_leaf_* [$inst getName]] || [string match ${port}_delay_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# Once routed, the blocks' clock is trimmed on the extracted layout: the register tree's
# last delay cell, one master for all blocks, each side's branch buffer, one master for
# the blocks of that side, and each block's leaf buffer on its own, are chosen from the
# given masters so that the port registers of every link, the top's and the block's,
# lie as close together as they can at the slow and the fast corner alike. The blocks'
# side counts the given allowance later.

# The trim reads the routed layout as sign-off extracts it (flow/signoff_extraction.tcl).
# The layout tool's own extraction cuts a long wire into pieces of under 50 ohm with its
# coupling spread along them. Sign-off's keeps a straight wire as one resistor and puts
# its coupling on the far end, which reads each 100 um run of the trunk 2 to 6 ps
# slower, and the slices' side 2.5 to 8 ps later against their link registers, than the
# layout tool's extraction does.
proc read_signoff_parasitics {folder} {
  set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  file mkdir $folder
  write_def $folder/layout.def
  exec env PLATFORM_DIR=$::platform_dir LEFS=[physical_lefs] DEF=$folder/layout.def SPEF=$folder/layout.spef \
    {*}$openroad -no_splash -no_init -exit flow/signoff_extraction.tcl >& $folder/extraction.log
  if {![file isfile $folder/layout.spef] || [file size $folder/layout.spef] == 0} {
    error "clock: no parasitics from sign-off's extraction in $folder"
  }
  read_spef $folder/layout.spef
}

# the block's port registers, earliest and latest, from their mean at a sharp edge
proc block_port_range {master corner} {
  set figure [open $::build_dir/$master/abstract/${master}_${corner}_port_clock.txt]
  set text [read $figure]
  close $figure
  if {![regexp {min ([0-9.]+) mean ([0-9.]+) max ([0-9.]+)} $text -> low mean high]} {
    error "clock: no range in the $corner port clock figure of $master"
  }
  return [list [expr {$low - $mean}] [expr {$high - $mean}]]
}

# for each block and corner: the top's link registers (earliest, mean, latest) and the
# block's port registers (mean, earliest, latest), the allowance added
proc block_link_figures {blocks port block_master allowance} {
  set figures {}
  foreach block $blocks {
    set pin $block/$port
    set index [lindex [regexp -inline {\[(\d+)\]} $block] 1]
    set registers {}
    foreach clock_pin [all_registers -clock [get_clocks $port] -edge_triggered -clock_pins] {
      if {[string match "g_slice\\\[$index\\\].u_link*" [get_full_name $clock_pin]]} {
        lappend registers [get_full_name $clock_pin]
      }
    }
    if {![llength $registers]} {
      error "clock: no link registers of $block"
    }
    foreach corner {slow fast} {
      set arrivals [lmap register $registers {clock_arrival $register $corner}]
      set ports [expr {[clock_arrival $pin $corner] + [block_port_clock $block_master $corner [clock_slew $pin $corner]] +
                       $allowance}]
      lassign [block_port_range $block_master $corner] low high
      dict set figures $block $corner [list [tcl::mathfunc::min {*}$arrivals] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals] \
        $ports [expr {$ports + $low}] [expr {$ports + $high}]]
    }
  }
  return $figures
}

# how far apart a link's port registers lie, with the top's side moved by top_move and
# the block's by block_move
proc link_spread {figure top_move block_move} {
  lassign $figure top_low top_mean top_high ports port_low port_high
  return [expr {max($top_high + $top_move, $port_high + $block_move) - min($top_low + $top_move, $port_low + $block_move)}]
}

proc swap_master {name master} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setDoNotTouch 0
  replace_cell $name $master
  if {[[$inst getMaster] getName] ne $master} {
    error "clock: $name is still [[$inst getMaster] getName], not $master"
  }
  $inst setDoNotTouch 1
}

proc trunk_blocks {port} {
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::hardened_blocks} {
      lappend blocks [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName]
    }
  }
  return $blocks
}

proc driver_name {inst_name pin} {
  set block [ord::get_db_block]
  foreach iterm [[[[$block findInst $inst_name] findITerm $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# how each master of a list moves every block's port registers (index 3) or the top's
# link registers (index 1) at each corner, with the given cells swapped to it together
proc link_moves {cells masters blocks port block_master allowance base index} {
  set moves {}
  set originals [lmap cell $cells {[[[ord::get_db_block] findInst $cell] getMaster] getName}]
  foreach master $masters {
    foreach cell $cells {
      swap_master $cell $master
    }
    set moved [block_link_figures $blocks $port $block_master $allowance]
    foreach name $blocks {
      foreach corner {slow fast} {
        dict set moves $master $name $corner \
          [expr {[lindex [dict get $moved $name $corner] $index] - [lindex [dict get $base $name $corner] $index]}]
      }
    }
  }
  foreach cell $cells original $originals {
    swap_master $cell $original
  }
  return $moves
}

proc trim_block_clocks {port root_masters branch_masters leaf_masters allowance} {
  set block [ord::get_db_block]
  set blocks {}
  set leaves {}
  set sides {}
  foreach {name block_master} [trunk_blocks $port] {
    lappend blocks $name
    set driver [driver_name $name $port]
    if {![string match ${port}_leaf_* $driver]} {
      error "clock: $name/$port is not driven by a leaf of the trunk"
    }
    dict set leaves $name $driver
    set branch [driver_name $driver A]
    if {![string match ${port}_branch_* $branch]} {
      error "clock: the leaf $driver of $name is not driven by a branch of the trunk"
    }
    dict lappend sides $branch $name
  }
  if {![llength $blocks]} {
    return {}
  }
  # the register tree's last delay cell
  set root ""
  set last -1
  foreach inst [$block getInsts] {
    if {[regexp "^${port}_delay_(\\d+)$" [$inst getName] -> number] && $number > $last} {
      set root [$inst getName]
      set last $number
    }
  }
  if {[$block findInst ${port}_delay_trim] ne "NULL"} {
    set root ${port}_delay_trim
  }
  if {$root eq ""} {
    error "clock: no delay cell at the register tree's root"
  }
  set root_master [[[$block findInst $root] getMaster] getName]

  # each root master moves the top's side of every link, each branch master the blocks'
  # side of one side, each leaf master one block's side
  set base [block_link_figures $blocks $port $block_master $allowance]
  set root_moves [link_moves [list $root] $root_masters $blocks $port $block_master $allowance $base 1]
  set branch_moves [link_moves [dict keys $sides] $branch_masters $blocks $port $block_master $allowance $base 3]
  set leaf_moves [link_moves [dict values $leaves] $leaf_masters $blocks $port $block_master $allowance $base 3]

  # the root master, then each side's branch master, then each block's leaf master, with
  # the least worst spread
  set best ""
  foreach master $root_masters {
    set choice [dict create root $master]
    set worst 0.0
    dict for {branch names} $sides {
      set side_best ""
      foreach branch_choice $branch_masters {
        set side_cost 0.0
        set side_leaves {}
        foreach name $names {
          set block_best ""
          foreach leaf $leaf_masters {
            set cost 0.0
            foreach corner {slow fast} {
              set spread [link_spread [dict get $base $name $corner] [dict get $root_moves $master $name $corner] \
                [expr {[dict get $branch_moves $branch_choice $name $corner] + [dict get $leaf_moves $leaf $name $corner]}]]
              set cost [expr {max($cost, $spread)}]
            }
            if {$block_best eq "" || $cost < [lindex $block_best 1]} {
              set block_best [list $leaf $cost]
            }
          }
          dict set side_leaves $name [lindex $block_best 0]
          set side_cost [expr {max($side_cost, [lindex $block_best 1])}]
        }
        if {$side_best eq "" || $side_cost < [lindex $side_best 1]} {
          set side_best [list $branch_choice $side_cost $side_leaves]
        }
      }
      dict set choice branch $branch [lindex $side_best 0]
      dict for {name leaf} [lindex $side_best 2] {
        dict set choice leaf $name $leaf
      }
      set worst [expr {max($worst, [lindex $side_best 1])}]
    }
    if {$best eq "" || $worst < [lindex $best 1]} {
      set best [list $choice $worst]
    }
  }
  set worst_before 0.0
  foreach name $blocks {
    foreach corner {slow fast} {
      set worst_before [expr {max($worst_before, [link_spread [dict get $base $name $corner] 0.0 0.0])}]
    }
  }
  lassign $best choice worst
  puts [format "clock: link port registers at most %.2f ps apart, %.2f ps with the trim" $worst_before $worst]
  set changed {}
  if {$worst < $worst_before} {
    if {[dict get $choice root] ne $root_master} {
      swap_master $root [dict get $choice root]
      lappend changed "$root $root_master to [dict get $choice root]"
    }
    set cells {}
    dict for {branch master} [dict get $choice branch] {
      lappend cells $branch $master
    }
    dict for {name leaf} [dict get $choice leaf] {
      lappend cells [dict get $leaves $name] $leaf
    }
    foreach {cell master} $cells {
      set was [[[$block findInst $cell] getMaster] getName]
      if {$master ne $was} {
        swap_master $cell $master
        lappend changed "$cell $was to $master"
      }
    }
  }
  return $changed
}

# each block's link figures, one line a block and corner
proc report_block_links {port allowance} {
  set blocks {}
  set block_master ""
  foreach {name master} [trunk_blocks $port] {
    lappend blocks $name
    set block_master $master
  }
  set lines {}
  if {[llength $blocks]} {
    set figures [block_link_figures $blocks $port $block_master $allowance]
    foreach name $blocks {
      foreach corner {slow fast} {
        set figure [dict get $figures $name $corner]
        lassign $figure top_low top_mean top_high ports port_low port_high
        lappend lines [format "%s, %s: link port registers %.2f ps apart, the block's side %+.2f ps from the top's with the allowance" \
          $name $corner [link_spread $figure 0.0 0.0] [expr {$ports - $top_mean}]]
      }
    }
  }
  return $lines
}
