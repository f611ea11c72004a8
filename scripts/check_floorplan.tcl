set level $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set run_dir $build_dir/$level
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$run_dir/place/$level.def"}]
set cfg_file [expr {[info exists ::env(CFG)] ? $::env(CFG) : "flow/$level.cfg.tcl"}]

# targets of the floorplan
array set target {
  lzd_slice,utilization 54.0
  lzd_slice,top_signal_layer M6
  lzd_slice,supply_pin_layers M6
  lzd_slice,top_supply_layer M6
  lzd_top,top_signal_layer M7
  lzd_top,supply_pin_layers M9
  lzd_top,top_supply_layer M9
}
set channel_limit 12.0
set chain_limit 600
set facing_depth 5.0

set failures 0
set results {}
proc result {name ok figure} {
  global failures results
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok} {
    incr failures
  }
  lappend results [format "%-4s %-22s %s" $verdict $name $figure]
  puts [lindex $results end]
}

proc um {dbu} {
  return [expr {[ord::dbu_to_microns $dbu]}]
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# boxes as {x0 y0 x1 y1} in database units
proc box {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB[0-9])} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# loads of a net through buffers and inverters: {iterm_or_bterm kind inversions}
proc loads_through_buffers {net} {
  set loads {}
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inversions
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$inversions + [is_inverter $inst]}]]
          }
        }
      } else {
        lappend loads [list $iterm iterm $inversions]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list $bterm bterm $inversions]
      }
    }
  }
  return $loads
}

# the driver of an input pin's net behind buffers and inverters: an iterm, a bterm or ""
proc driver_through_buffers {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $driver
    }
    set net "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

# clock port behind clock gates, buffers and inverters
proc clock_root {inst} {
  set pin [$inst findITerm CLK]
  for {set depth 0} {$pin ne "NULL" && $depth < 64} {incr depth} {
    set driver [driver_through_buffers $pin]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set pin [[$driver getInst] findITerm CLK]
  }
  return ""
}

# design and settings
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
source $cfg_file
# the grade's settings over the level's own, as the flow reads them
if {[info exists ::env(LZD_GRADE)] && $::env(LZD_GRADE) ne ""} {
  source flow/${level}_$::env(LZD_GRADE).cfg.tcl
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach block_name $hardened_blocks {
  read_lef $build_dir/$block_name/abstract/$block_name.lef
}
read_def $def_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: $level, $def_file, $cfg_file"

# area and utilization
set cell_area 0.0
set macro_area 0.0
set unplaced {}
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  if {[$inst isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] unplaced instances [lrange $unplaced 0 2]"
# The outline is sized for the target after the tree and the repairs, which the final
# checks judge on the routed slice; placed, the slice must stay under it.
if {[info exists target($level,utilization)]} {
  result utilization [expr {$utilization <= $target($level,utilization)}] \
    [format "%.2f%% of %.1f um2 (at most the routed target %.1f%%)" $utilization $core_area $target($level,utilization)]
} else {
  result utilization 1 [format "%.2f%% of %.1f um2 (no target)" $utilization $core_area]
}
result outline 1 [format "die %.3f x %.3f um, core %.3f x %.3f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

# macros inside the core, apart from each other
set outside {}
set overlapping {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside [$macro getName]
  }
  foreach other $macros {
    if {$other ne $macro && [overlap [box $box] [box [$other getBBox]]]} {
      lappend overlapping [$macro getName]
    }
  }
}
result macros_legal [expr {[llength $outside] + [llength $overlapping] == 0}] \
  "[llength $macros] macros, outside the die: [llength $outside], overlapping: [llength $overlapping]"

# keep-outs: no cell within the row halo of a macro
set halo [ord::microns_to_dbu [expr {$row_halo - 0.01}]]
set intruders {}
foreach macro $macros {
  lassign [box [$macro getBBox]] x0 y0 x1 y1
  set keep_out [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  foreach cell $cells {
    if {[overlap $keep_out [box [$cell getBBox]]]} {
      lappend intruders "[$cell getName] at [$macro getName]"
    }
  }
}
result keep_outs [expr {[llength $intruders] == 0}] \
  [format "%d cells within %.2f um of a macro %s" [llength $intruders] $row_halo [lrange $intruders 0 1]]

# macro pins face the logic: the band in front of the pin edge lies in the core, clear of macros, with rows
set blind {}
foreach macro $macros {
  set master [$macro getMaster]
  set pins_box ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bbox [$mterm getBBox]
    if {$pins_box eq ""} {
      set pins_box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    } else {
      lassign $pins_box x0 y0 x1 y1
      set pins_box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
        [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
    }
  }
  lassign $pins_box x0 y0 x1 y1
  set width [$master getWidth]
  set height [$master getHeight]
  if {$x1 - $x0 <= $y1 - $y0} {
    set side [expr {$x0 < $width - $x1 ? "west" : "east"}]
  } else {
    set side [expr {$y0 < $height - $y1 ? "south" : "north"}]
  }
  set orient [$macro getOrient]
  if {$orient in {MY R180} && $side in {west east}} {
    set side [expr {$side eq "west" ? "east" : "west"}]
  }
  if {$orient in {MX R180} && $side in {south north}} {
    set side [expr {$side eq "south" ? "north" : "south"}]
  }
  lassign [box [$macro getBBox]] x0 y0 x1 y1
  set depth [ord::microns_to_dbu $facing_depth]
  switch $side {
    west {set band [list [expr {$x0 - $depth}] $y0 $x0 $y1]}
    east {set band [list $x1 $y0 [expr {$x1 + $depth}] $y1]}
    south {set band [list $x0 [expr {$y0 - $depth}] $x1 $y0]}
    north {set band [list $x0 $y1 $x1 [expr {$y1 + $depth}]]}
  }
  lassign $band bx0 by0 bx1 by1
  set fault ""
  if {$bx0 < [$core xMin] || $by0 < [$core yMin] || $bx1 > [$core xMax] || $by1 > [$core yMax]} {
    set fault "faces the edge"
  }
  foreach other $macros {
    if {$other ne $macro && [overlap $band [box [$other getBBox]]]} {
      set fault "faces [$other getName]"
    }
  }
  set rows 0
  foreach row [$block getRows] {
    if {[overlap $band [box [$row getBBox]]]} {
      incr rows
    }
  }
  if {$fault eq "" && $rows == 0} {
    set fault "faces no rows"
  }
  if {$fault ne ""} {
    lappend blind "[$macro getName] ($orient, pins $side) $fault"
  }
}
result macro_pins_facing [expr {[llength $blind] == 0}] "[llength $blind] of [llength $macros] macros blind [lrange $blind 0 1]"

# pin sides
set die_mid [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced {}
set signal_pins 0
set top_signal [layer_number $target($level,top_signal_layer)]
set high_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  if {[llength $bpins] == 0} {
    lappend misplaced "$name (no pin)"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  if {$layer > $top_signal} {
    lappend high_pins $name
  }
  set edges {}
  if {[$box yMin] == [$die yMin]} {lappend edges south}
  if {[$box yMax] == [$die yMax]} {lappend edges north}
  if {[$box xMin] == [$die xMin]} {lappend edges west}
  if {[$box xMax] == [$die xMax]} {lappend edges east}
  if {$level eq "lzd_slice"} {
    set wanted south
  } elseif {[string match m_axi_* $name]} {
    set wanted south
  } elseif {[regexp {^(reg_|irq$|core_clk$|cfg_clk$|core_rst_n$|cfg_rst_n$|scan_|test_mode$)} $name]} {
    set wanted west
  } else {
    set wanted "none"
  }
  if {$wanted ni $edges} {
    lappend misplaced "$name ([join $edges ,] for $wanted)"
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] "$signal_pins signal pins, [llength $misplaced] off their edge [lrange $misplaced 0 2]"
result pin_layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] signal pins above $target($level,top_signal_layer) [lrange $high_pins 0 2]"
if {$level eq "lzd_slice"} {
  set clock_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
  set offset [um [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - $die_mid)}]]
  result clock_pin [expr {$offset <= 1.0}] [format "core_clk %.3f um from the middle of the south edge" $offset]
}

# channels between the slices
if {[llength $hardened_blocks] > 0} {
  set row_blocks {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] in $hardened_blocks} {
      lappend row_blocks [list [[$macro getBBox] xMin] $macro]
    }
  }
  set row_blocks [lsort -integer -index 0 $row_blocks]
  set gaps {}
  for {set i 0} {$i + 1 < [llength $row_blocks]} {incr i} {
    set left [[lindex $row_blocks $i 1] getBBox]
    set right [[lindex $row_blocks [expr {$i + 1}] 1] getBBox]
    lappend gaps [um [expr {[$right xMin] - [$left xMax]}]]
  }
  set pair_gaps [list [lindex $gaps 0] [lindex $gaps 2]]
  result channels [expr {[llength $row_blocks] == 4 && max([lindex $gaps 0], [lindex $gaps 2]) <= $channel_limit}] \
    [format "%d slices, channels %s um (limit %.1f), centre column %s um" [llength $row_blocks] $pair_gaps $channel_limit [lindex $gaps 1]]
  set north {}
  foreach item $row_blocks {
    lappend north [um [expr {[$core yMax] - [[[lindex $item 1] getBBox] yMax]}]]
  }
  result slices_north [expr {[tcl::mathfunc::max 0 {*}$north] <= 0.1}] "slices [join $north {, }] um below the core's north edge"
  set plain {}
  foreach pair {{0 1} {2 3}} {
    lassign [box [[lindex $row_blocks [lindex $pair 0] 1] getBBox]] lx0 ly0 lx1 ly1
    lassign [box [[lindex $row_blocks [lindex $pair 1] 1] getBBox]] rx0 ry0 rx1 ry1
    set channel [list $lx1 $ly0 $rx0 $ly1]
    foreach cell $cells {
      if {[overlap $channel [box [$cell getBBox]]]} {
        lappend plain [$cell getName]
      }
    }
  }
  result plain_channels [expr {[llength $plain] == 0}] "[llength $plain] cells in the channels between slices"
}

# scan chains: traced through the netlist from each scan_in to its scan_out
set chained {}
set chain_faults {}
set lengths {}
foreach {root range} $scan_chain_ports {
  lassign $range first last
  for {set chain $first} {$chain <= $last} {incr chain} {
    set in_port [$block findBTerm ${scan_in_port}\[$chain\]]
    if {$in_port eq "NULL"} {
      lappend chain_faults "chain $chain: no port"
      continue
    }
    set net [$in_port getNet]
    set flops {}
    set ended 0
    while {$net ne "NULL"} {
      set next ""
      foreach load [loads_through_buffers $net] {
        lassign $load term kind
        if {$kind eq "bterm"} {
          if {[$term getName] eq "${scan_out_port}\[$chain\]"} {
            set ended 1
          }
          continue
        }
        if {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "SI"} {
          if {$next ne ""} {
            lappend chain_faults "chain $chain: forks after [llength $flops] flops"
          }
          set next [$term getInst]
        }
      }
      if {$ended || $next eq ""} {
        break
      }
      if {[dict exists $chained [$next getName]]} {
        lappend chain_faults "chain $chain: [$next getName] is on chain [dict get $chained [$next getName]] too"
        break
      }
      dict set chained [$next getName] $chain
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    }
    if {!$ended} {
      lappend chain_faults "chain $chain: does not reach ${scan_out_port}\[$chain\] after [llength $flops] flops"
    }
    lappend lengths [llength $flops]
    if {[llength $flops] > $chain_limit} {
      lappend chain_faults "chain $chain: [llength $flops] flops"
    }
    foreach flop $flops {
      set flop_root [clock_root $flop]
      if {$flop_root ne $root} {
        lappend chain_faults "chain $chain: [$flop getName] on '$flop_root', not $root"
      }
      set plain_name [string map {\\ ""} [$flop getName]]
      foreach pattern $scan_exclude {
        if {[regexp $pattern $plain_name]} {
          lappend chain_faults "chain $chain: [$flop getName] is a synchronizer's first stage"
        }
      }
      # a flop fed straight from another clock domain is the first stage of a synchronizer
      set source [driver_through_buffers [$flop findITerm D]]
      if {[string match *dbITerm* $source] && [is_flop [$source getInst]]} {
        set source_root [clock_root [$source getInst]]
        if {$source_root ne $root} {
          lappend chain_faults "chain $chain: [$flop getName] samples $source_root"
        }
      }
    }
  }
}
set loose {}
set plain {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name] && ![dict exists $chained [$inst getName]]} {
    lappend loose [$inst getName]
  }
  if {[string match DFF* $master_name] && ![string match DFFASR* $master_name]} {
    set plain_name [string map {\\ ""} [$inst getName]]
    set excluded 0
    foreach pattern $scan_exclude {
      if {[regexp $pattern $plain_name]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend plain [$inst getName]
    }
  }
}
set longest [tcl::mathfunc::max 0 {*}$lengths]
result scan_chains [expr {[llength $chain_faults] == 0 && [llength $lengths] > 0}] \
  "[llength $lengths] chains, [dict size $chained] flops, longest $longest (limit $chain_limit) [lrange $chain_faults 0 2]"
result scan_coverage [expr {[llength $loose] + [llength $plain] == 0}] \
  "[llength $loose] scan flops off every chain, [llength $plain] plain flops outside the synchronizers [lrange [concat $loose $plain] 0 2]"

# test enables: every scan flop and clock gate behind scan_en
set enable_port [$block findBTerm $scan_enable]
set enabled {}
foreach load [loads_through_buffers [$enable_port getNet]] {
  lassign $load term kind inversions
  if {$kind eq "iterm" && $inversions % 2 == 0} {
    dict set enabled [[$term getInst] getName] 1
  }
}
set unenabled {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {([string match SDF* $master_name] || [string match ICG* $master_name]) && ![dict exists $enabled [$inst getName]]} {
    lappend unenabled [$inst getName]
  }
}
result scan_enable [expr {[llength $unenabled] == 0}] \
  "[llength $unenabled] scan flops or clock gates not on $scan_enable in its own polarity [lrange $unenabled 0 2]"

# routing layers of the flow and of the power grid
set signal_top [lindex [split $signal_layers -] 1]
set clock_top [lindex [split $clock_layers -] 1]
result signal_layers [expr {[layer_number $signal_top] <= $top_signal && [layer_number $clock_top] <= $top_signal}] \
  "signals $signal_layers, clocks $clock_layers (top $target($level,top_signal_layer))"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set supply_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
set high_supply {}
foreach layer [dict keys $supply_layers] {
  if {[layer_number $layer] > [layer_number $target($level,top_supply_layer)]} {
    lappend high_supply $layer
  }
}
set missing_supply {}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    lappend missing_supply "no $net_name pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pin_layer_set [[$box getTechLayer] getName] 1
    }
  }
}
set pin_layer_names [expr {[info exists pin_layer_set] ? [lsort [dict keys $pin_layer_set]] : {}}]
result supply_layers [expr {[llength $high_supply] == 0 && $pin_layer_names eq $target($level,supply_pin_layers) && \
  [llength $missing_supply] == 0}] \
  "grid on [lsort [dict keys $supply_layers]], supply pins on $pin_layer_names (wanted $target($level,supply_pin_layers)) $missing_supply"
if {$level eq "lzd_top"} {
  set power_only {}
  foreach layer {M8 M9} {
    if {[layer_number $layer] <= $top_signal} {
      lappend power_only $layer
    }
  }
  result power_only_layers [expr {[llength $power_only] == 0 && "M8" in [dict keys $supply_layers] && "M9" in [dict keys $supply_layers]}] \
    "M8 and M9 hold the grid and no signal"
}

# the slice's abstract, as the top reads it
foreach block_name $hardened_blocks {
  set lef $build_dir/$block_name/abstract/$block_name.lef
  set master [[ord::get_db] findMaster $block_name]
  set faults {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {[$mterm getSigType] in {POWER GROUND} && $layer ne "M6"} {
          lappend faults "[$mterm getName] on $layer"
        }
        if {[layer_number $layer] > [layer_number M6]} {
          lappend faults "[$mterm getName] on $layer"
        }
      }
    }
  }
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_number M6]} {
      lappend faults "obstruction on [$layer getName]"
    }
  }
  result abstract_layers [expr {[llength $faults] == 0}] "$lef: [llength $faults] shapes off M1 to M6 or supply pins off M6 [lrange $faults 0 2]"
}

set summary [open $run_dir/place/check_floorplan.txt w]
puts $summary [join $results "\n"]
close $summary
puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
