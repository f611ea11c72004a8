set level $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/$level/final/$level.def"}]
set block_lef [expr {[info exists ::env(BLOCK_LEF)] ? $::env(BLOCK_LEF) : "$build_dir/lzd_slice/abstract/lzd_slice.lef"}]
set cfg_file [expr {[info exists ::env(CFG)] ? $::env(CFG) : "flow/$level.cfg.tcl"}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "$build_dir/checks/spare_check/$level"}]
set used_file [expr {[info exists ::env(USED)] ? $::env(USED) : ""}]

# one group of the flow: kind, master, count
set group_cells {
  flop SDFHx1_ASAP7_75t_R 2
  nand NAND2xp5_ASAP7_75t_R 3
  nor NOR2xp33_ASAP7_75t_R 3
  inv INVx1_ASAP7_75t_R 3
  mux AOI22xp5_ASAP7_75t_R 1
  xor XOR2xp5_ASAP7_75t_R 1
  aoi AOI21xp5_ASAP7_75t_R 1
  oai OAI21xp5_ASAP7_75t_R 1
  buf BUFx2_ASAP7_75t_R 2
  delay HB1xp67_ASAP7_75t_R 2
  tie TIELOx1_ASAP7_75t_R 1
}
# limit of the specification on the spares' share of a level's cell area, in percent
set area_share_limit 1.5
set count_share_aim 1.0

set failures 0
set results {}
proc result {name ok figure} {
  global failures results
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok} {
    incr failures
  }
  lappend results [format "%-4s %-16s %s" $verdict $name $figure]
  puts [lindex $results end]
}

proc note {name figure} {
  global results
  lappend results [format "%-4s %-16s %s" NOTE $name $figure]
  puts [lindex $results end]
}

proc stop {message} {
  puts "FAIL spare_check: $message"
  exit 1
}

# the first few of a list, for a result line
proc examples {items {count 3}} {
  if {[llength $items] == 0} {
    return ""
  }
  return " ([join [lrange $items 0 [expr {$count - 1}]] {; }][expr {[llength $items] > $count ? "; ..." : ""}])"
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB[0-9])} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers $bterm
    }
  }
  return $drivers
}

proc pin_name {term} {
  if {[string match *dbBTerm* $term]} {
    return "port [$term getName]"
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# the first driver of an input pin's net that is no buffer or inverter: {term inversions},
# term "" with a reason where there is none
proc source_through_buffers {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" $inversions "no net"]
    }
    set drivers [net_drivers $net]
    if {[llength $drivers] != 1} {
      return [list "" $inversions "[llength $drivers] drivers on [$net getName]"]
    }
    set driver [lindex $drivers 0]
    if {[string match *dbBTerm* $driver] || ![is_buffer [$driver getInst]]} {
      return [list $driver $inversions ""]
    }
    incr inversions [is_inverter [$driver getInst]]
    set net "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return [list "" $inversions "more than 64 buffers"]
}

# loads of a net through buffers and inverters: {iterm_or_bterm kind}
proc loads_through_buffers {net} {
  set loads {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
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
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend loads [list $iterm iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list $bterm bterm]
      }
    }
  }
  return $loads
}

# inputs
foreach path [list $def_file $cfg_file] {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "missing or empty $path"
  }
}
if {$used_file ne "" && ![file isfile $used_file]} {
  stop "missing list of used spares $used_file"
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
if {![file isfile $tech_lef]} {
  stop "missing $tech_lef"
}
read_lef $tech_lef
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
if {[llength $hardened_blocks]} {
  if {![file isfile $block_lef]} {
    stop "missing $block_lef"
  }
  read_lef $block_lef
}
if {[catch {read_def $def_file} message]} {
  stop "unreadable $def_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  stop "$def_file holds no $level"
}
set core [$block getCoreArea]
puts "spare_check: $level, $def_file"

# spares taken into use by a later change
set used {}
if {$used_file ne ""} {
  set handle [open $used_file]
  foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 1} {
      stop "$used_file: not one instance name a line: '$line'"
    }
    dict set used $line 1
  }
  close $handle
}

# spares by name
array set expected_master {}
array set expected_count {}
foreach {kind master count} $group_cells {
  set expected_master($kind) $master
  set expected_count($kind) $count
}
set spares {}
set groups {}
set unknown {}
set placed_cells 0
set placed_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  incr placed_cells
  set placed_area [expr {$placed_area + $area}]
  set name [$inst getName]
  if {![string match -nocase spare* $name]} {
    continue
  }
  if {[regexp {^spare_g([0-9]{2})_tie$} $name -> group]} {
    set kind tie
    set index 0
  } elseif {![regexp {^spare_g([0-9]{2})_(flop|nand|nor|inv|mux|xor|aoi|oai|buf|delay)(0|[1-9][0-9]*)$} $name -> group kind index]} {
    lappend unknown $name
    continue
  }
  if {$index >= $expected_count($kind)} {
    lappend unknown $name
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  dict set spares $name [list $inst $group $kind]
  dict lappend groups $group $name
}
dict for {name item} $used {
  if {![dict exists $spares $name]} {
    stop "$used_file names $name, which is no spare of the layout"
  }
}
result names [expr {[llength $unknown] == 0}] "[dict size $spares] spares in [dict size $groups] groups, [llength $unknown] unknown names[examples $unknown]"
if {[dict size $spares] == 0} {
  result spares 0 "no spare cells in $def_file"
}

# full groups of the right masters
set incomplete {}
set wrong_master {}
set resized {}
foreach group [lsort [dict keys $groups]] {
  foreach {kind master count} $group_cells {
    for {set i 0} {$i < $count} {incr i} {
      set name [expr {$kind eq "tie" ? "spare_g${group}_tie" : "spare_g${group}_$kind$i"}]
      if {![dict exists $spares $name]} {
        lappend incomplete $name
        continue
      }
      set actual [[[lindex [dict get $spares $name] 0] getMaster] getName]
      # Spare flops are left free for the tree builder and the repairs, which may size them.
      if {$kind eq "flop" && $actual ne $master && [regexp {^SDFHx[0-9]+_ASAP7_75t_(R|L|SL)$} $actual]} {
        lappend resized "$name is $actual"
      } elseif {$actual ne $master} {
        lappend wrong_master "$name is $actual"
      }
    }
  }
}
set numbers [lsort -integer [lmap group [dict keys $groups] {scan $group %d}]]
set gaps {}
for {set i 0} {$i < [llength $numbers]} {incr i} {
  if {[lindex $numbers $i] != $i} {
    lappend gaps [format spare_g%02d $i]
    break
  }
}
result groups [expr {[llength $incomplete] + [llength $wrong_master] + [llength $gaps] == 0}] \
  "[llength $incomplete] members missing[examples $incomplete], [llength $wrong_master] of another master[examples $wrong_master], [llength $gaps] groups missing from the numbering[examples $gaps]"
if {[llength $resized]} {
  note resized_flops "[llength $resized] spare flops sized by the layout[examples $resized]"
}

# placement
set unplaced {}
set outside {}
dict for {name item} $spares {
  set inst [lindex $item 0]
  if {![$inst isPlaced]} {
    lappend unplaced $name
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside $name
  }
}
result placed [expr {[llength $unplaced] + [llength $outside] == 0}] \
  "[llength $unplaced] unplaced[examples $unplaced], [llength $outside] outside the core[examples $outside]"

# the group's tie cell drives its tie net, which only the group's spares read
proc tie_fault {group iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "[pin_name $iterm] is open"
  }
  set drivers [net_drivers $net]
  if {[llength $drivers] != 1 || [string match *dbBTerm* [lindex $drivers 0]] ||
      ![string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
    return "[pin_name $iterm] on [$net getName], not driven by a tie cell"
  }
  if {[$net getName] ne "spare_g${group}_tie_net" || [[[lindex $drivers 0] getInst] getName] ne "spare_g${group}_tie"} {
    return "[pin_name $iterm] on [$net getName], not spare_g${group}_tie_net"
  }
  return ""
}

set enable_port [$block findBTerm $scan_enable]
if {$enable_port eq "NULL"} {
  stop "no port $scan_enable"
}

# logic spares: inputs tied, outputs open
set untied {}
set loaded {}
set open_ties {}
set foreign {}
dict for {name item} $spares {
  lassign $item inst group kind
  if {[dict exists $used $name] || $kind eq "flop"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {$kind eq "tie" || ![$iterm isInputSignal]} {
      continue
    }
    set fault [tie_fault $group $iterm]
    if {$fault ne ""} {
      lappend untied $fault
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$kind eq "tie"} {
      if {$net eq "NULL"} {
        lappend open_ties $name
        continue
      }
      foreach load [$net getITerms] {
        if {$load eq $iterm} {
          continue
        }
        set reader [[$load getInst] getName]
        if {![regexp "^spare_g${group}_" $reader] && ![dict exists $used $reader]} {
          lappend foreign "[pin_name $load] on [$net getName]"
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend foreign "a port on [$net getName]"
      }
      continue
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set readers {}
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          lappend readers [pin_name $load]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend readers [pin_name $bterm]
      }
      lappend loaded "[pin_name $iterm] drives [$net getName] to [join [lrange $readers 0 1] {, }]"
    }
  }
}
result logic_inputs [expr {[llength $untied] == 0}] "[llength $untied] spare inputs off their group's tie net[examples $untied]"
result logic_outputs [expr {[llength $loaded] == 0}] "[llength $loaded] spare outputs connected[examples $loaded]"
result tie_nets [expr {[llength $open_ties] + [llength $foreign] == 0}] \
  "[llength $open_ties] tie cells without a net[examples $open_ties], [llength $foreign] readers outside their group[examples $foreign]"

# the chains, traced from each scan_in port of the level's domains to its scan_out port
set chained {}
foreach {root range} $scan_chain_ports {
  lassign $range first last
  for {set chain $first} {$chain <= $last} {incr chain} {
    set in_port [$block findBTerm ${scan_in_port}\[$chain\]]
    if {$in_port eq "NULL"} {
      continue
    }
    set net [$in_port getNet]
    set position 0
    while {$net ne "NULL"} {
      set next ""
      foreach load [loads_through_buffers $net] {
        lassign $load term kind
        if {$kind eq "iterm" && [[$term getMTerm] getName] eq "SI" && [is_scan_flop [$term getInst]] && $next eq ""} {
          set next [$term getInst]
        }
      }
      if {$next eq "" || [dict exists $chained [$next getName]]} {
        break
      }
      dict set chained [$next getName] [list $chain $root [incr position]]
      set output [$next findITerm QN]
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    }
  }
}

# spare flops: D tied, SE on the scan enable, CLK on an ungated tree, on a chain of their domain
set flop_faults {}
set domains {}
dict for {name item} $spares {
  lassign $item inst group kind
  if {$kind ne "flop" || [dict exists $used $name]} {
    continue
  }
  set fault [tie_fault $group [$inst findITerm D]]
  if {$fault ne ""} {
    lappend flop_faults $fault
  }
  lassign [source_through_buffers [$inst findITerm SE]] source inversions reason
  if {$source ne $enable_port || $inversions % 2} {
    lappend flop_faults "$name/SE from [expr {$source eq "" ? $reason : [pin_name $source]}] with $inversions inversions, not $scan_enable"
  }
  lassign [source_through_buffers [$inst findITerm CLK]] source inversions reason
  set domain ""
  if {$source eq ""} {
    lappend flop_faults "$name/CLK: $reason"
  } elseif {[string match *dbITerm* $source]} {
    set gate [$source getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      lappend flop_faults "$name/CLK behind clock gate [$gate getName]"
    } else {
      lappend flop_faults "$name/CLK driven by [pin_name $source] ([[$gate getMaster] getName])"
    }
  } elseif {[$source getName] ni $clock_ports} {
    lappend flop_faults "$name/CLK from [pin_name $source], no clock port"
  } elseif {$inversions % 2} {
    lappend flop_faults "$name/CLK from [$source getName] through $inversions inverters"
  } else {
    set domain [$source getName]
  }
  dict set domains $name $domain
  if {![dict exists $chained $name]} {
    lappend flop_faults "$name on no chain"
  } elseif {$domain ne "" && [lindex [dict get $chained $name] 1] ne $domain} {
    lappend flop_faults "$name on chain [lindex [dict get $chained $name] 0] of [lindex [dict get $chained $name] 1], clocked by $domain"
  }
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    lappend flop_faults "$name/QN is open"
    continue
  }
  set chain_loads 0
  set readers {}
  foreach load [loads_through_buffers $net] {
    lassign $load term kind
    if {$kind eq "bterm" && [string match "${scan_out_port}\\\[*" [$term getName]]} {
      incr chain_loads
    } elseif {$kind eq "iterm" && [[$term getMTerm] getName] eq "SI" && [is_scan_flop [$term getInst]]} {
      incr chain_loads
    } else {
      lappend readers [pin_name $term]
    }
  }
  if {[llength $readers]} {
    lappend flop_faults "$name/QN read off the chain by [join [lrange $readers 0 1] {, }]"
  } elseif {$chain_loads != 1} {
    lappend flop_faults "$name/QN feeds $chain_loads scan inputs or ports"
  }
}
result flops [expr {[llength $flop_faults] == 0}] "[llength $flop_faults] faults[examples $flop_faults]"
set flop_master $expected_master(flop)
set reset_pins {}
set master [[ord::get_db] findMaster $flop_master]
if {$master ne "NULL"} {
  foreach mterm [$master getMTerms] {
    if {[regexp -nocase {RESET|SET|CLR|RST} [$mterm getName]]} {
      lappend reset_pins [$mterm getName]
    }
  }
}
if {[llength $reset_pins]} {
  result flop_resets 0 "$flop_master has reset pins $reset_pins, which this check does not judge"
} else {
  note flop_resets "$flop_master has no reset or set pin, so there is none to tie inactive"
}
note dont_touch "DEF holds no dont_touch, so it is not judged here"

# the list, by group and kind
file mkdir $out_dir
set list_file [open $out_dir/spares.tsv w]
puts $list_file [join {group kind name master x_um y_um state domain chain} "\t"]
array set kind_count {}
set used_count 0
foreach group [lsort [dict keys $groups]] {
  set names {}
  foreach {kind master count} $group_cells {
    for {set i 0} {$i < $count} {incr i} {
      lappend names [expr {$kind eq "tie" ? "spare_g${group}_tie" : "spare_g${group}_$kind$i"}]
    }
  }
  foreach name $names {
    if {![dict exists $spares $name]} {
      continue
    }
    lassign [dict get $spares $name] inst group kind
    lassign [$inst getLocation] x y
    set state [expr {[dict exists $used $name] ? "used" : "spare"}]
    if {$state eq "used"} {
      incr used_count
    }
    set domain [expr {[dict exists $domains $name] ? [dict get $domains $name] : ""}]
    set chain [expr {[dict exists $chained $name] ? [lindex [dict get $chained $name] 0] : ""}]
    puts $list_file [join [list $group $kind $name [[$inst getMaster] getName] [format %.3f [um $x]] [format %.3f [um $y]] \
      $state $domain $chain] "\t"]
    incr kind_count($kind)
  }
}
close $list_file

# summary
set counts {}
foreach {kind master count} $group_cells {
  lappend counts "$kind [expr {[info exists kind_count($kind)] ? $kind_count($kind) : 0}]"
}
note counts "$level: [join $counts {, }]; $used_count used"
set count_share [expr {$placed_cells ? 100.0 * [dict size $spares] / $placed_cells : 0.0}]
set area_share [expr {$placed_area > 0 ? 100.0 * $spare_area / $placed_area : 0.0}]
note count_share [format "%d spares of %d placed cells, %.2f%% (aim about %.1f%%)" [dict size $spares] $placed_cells \
  $count_share $count_share_aim]
result area_share [expr {[dict size $spares] > 0 && $area_share <= $area_share_limit}] \
  [format "%.2f um2 of %.2f um2 cell area, %.2f%% (limit %.1f%%)" $spare_area $placed_area $area_share $area_share_limit]

set summary [open $out_dir/summary.txt w]
puts $summary "spare_check: $level, $def_file[expr {$used_file ne "" ? ", used spares from $used_file" : ""}]"
puts $summary "placed cells and cell area leave out fill, decap, taps and macros"
puts $summary [join $results "\n"]
close $summary
puts "spare_check: $failures failed"
exit [expr {$failures > 0}]
