source flow/setup.tcl
open_stage spares

set db [ord::get_db]
set block [ord::get_db_block]

# clock root of a net: the port behind clock gates, buffers and inverters
proc clock_root {net} {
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
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      set net [$clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the cell that drives a flop's clock pin before the tree is built: its clock gate, or
# the clock port's net ("" for that)
proc clock_group {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return ""
  }
  return [[$driver getInst] getName]
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan: no clock port behind [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y [clock_group $inst]]
}

# chains of each domain on its own scan ports
set shares {}
foreach {root range} $scan_chain_ports {
  if {![dict exists $domains $root]} {
    error "scan: no scan flops on $root"
  }
  lassign $range first last
  dict set shares $root [expr {$last - $first + 1}]
  dict set first_port $root $first
}
foreach root [dict keys $domains] {
  if {![dict exists $shares $root]} {
    error "scan: no scan ports for the flops on $root"
  }
  set longest [expr {int(ceil([llength [dict get $domains $root]] / double([dict get $shares $root])))}]
  # an over-long chain is stitched all the same, and the floorplan check fails on it
  if {$longest > $scan_max_length} {
    puts "scan: chains on $root hold up to $longest flops, over the limit of $scan_max_length"
  }
}

# A run along one half of a stripe, by place. Where the level sets scan_group_by_gate,
# the flops of each clock gate (and those on no gate) go together, the groups in the
# order of their mean place along the run: a hop between two gates' branches then comes
# only where a group ends, since flops on one branch see little skew between them and
# hops across branches needed hold cells.
proc run_order {flops along direction} {
  if {![info exists ::scan_group_by_gate] || !$::scan_group_by_gate} {
    return [lsort -real -$direction -index $along $flops]
  }
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set keys {}
  dict for {key members} $groups {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [lindex $flop $along]}]
    }
    lappend keys [list $key [expr {$sum / [llength $members]}]]
  }
  set order {}
  foreach item [lsort -real -$direction -index 1 [lsort -index 0 $keys]] {
    lappend order {*}[lsort -real -$direction -index $along [dict get $groups [lindex $item 0]]]
  }
  return $order
}

# stripes of equal count across the scan ports' edge, each run out along one half and back along the other
proc chain_order {flops count across} {
  set along [expr {$across == 1 ? 2 : 1}]
  set sorted [lsort -real -index $across $flops]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set stripe [lrange $sorted [expr {$i * [llength $sorted] / $count}] [expr {($i + 1) * [llength $sorted] / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set out [run_order [lrange $stripe 0 [expr {$half - 1}]] $along increasing]
    set back [run_order [lrange $stripe $half end] $along decreasing]
    lappend chains [concat $out $back]
  }
  return $chains
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

# a tie or buffer, and the ties and buffers before it that drive nothing else
proc remove_tie_chain {inst} {
  while {$inst ne ""} {
    set next ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [regexp {^(TIE|BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
          set next [$driver getInst]
        }
      }
    }
    odb::dbInst_destroy $inst
    set inst $next
  }
}

set across [expr {$scan_stripes eq "vertical" ? 1 : 2}]
proc place_at_pin {inst port} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set pin [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set report [open $run_dir/scan/chains.txt w]
puts $report "# chain port_in port_out clock flops; each flop passes QN on, so the data inverts at every flop"
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
foreach root [dict keys $shares] {
  set port [dict get $first_port $root]
  foreach chain [chain_order [dict get $domains $root] [dict get $shares $root] $across] {
    set in_net [port_net ${scan_in_port}\[$port\]]
    set out_net [port_net ${scan_out_port}\[$port\]]

    # the tie that held the output low in the netlist goes, with the buffers behind it
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal] || ![regexp {^(TIE|BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        error "scan: ${scan_out_port}\[$port\] is joined to [[$iterm getInst] getName]"
      }
      remove_tie_chain [$iterm getInst]
    }

    # each scan port has a buffer of its own at its pin
    set in_buffer [odb::dbInst_create $block $buffer_master ${scan_in_port}_buffer_$port]
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block ${scan_in_port}_buffer_${port}_net]
    [$in_buffer findITerm Y] connect $previous
    place_at_pin $in_buffer ${scan_in_port}\[$port\]

    set names {}
    foreach flop $chain {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block [$inst getName]_scan]
      }
      set previous [$output getNet]
      lappend names [string map {\\ ""} [$inst getName]]
    }

    # the port's buffer stands at its pin, so that repair buffers the run from the
    # last flop like any other net
    set buffer [odb::dbInst_create $block $buffer_master ${scan_out_port}_buffer_$port]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    place_at_pin $buffer ${scan_out_port}\[$port\]

    puts $report "chain $port ${scan_in_port}\[$port\] ${scan_out_port}\[$port\] $root [llength $names]"
    foreach name $names {
      puts $report "  $name"
    }
    puts "scan: chain $port on $root, [llength $names] flops"
    incr port
  }
}
close $report
global_connect

save_stage scan_stitch
