source flow/setup.tcl
open_stage global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# one group: kind, master, count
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
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set group_width 0
foreach {kind master count} $group_cells {
  incr group_width [expr {$count * [[$db findMaster $master] getWidth]}]
}
set tie_width [$tie_master getWidth]
# two rows a group
set group_span [expr {($group_width + $tie_width) / 2 + 4 * [[$db findMaster SDFHx1_ASAP7_75t_R] getWidth] / 2}]

# macro keep-outs
set keepouts {}
set halo [expr {round($spare_macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# A group stands on two rows that run at least spare_row_min_width past it on both
# sides, which keeps it out of the channels between macros.
set row_min [expr {round($spare_row_min_width * $dbu)}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] >= $row_min} {
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
  }
}
proc row_at {x y} {
  foreach row $::rows {
    lassign $row x0 y0 x1 y1 orient
    if {$y >= $y0 && $y < $y1 && $x - $::group_span >= $x0 && $x + $::group_span <= $x1} {
      return $row
    }
  }
  return ""
}

proc free_site {x y} {
  set lower [row_at $x $y]
  if {$lower eq ""} {
    return ""
  }
  set upper [row_at $x [lindex $lower 3]]
  if {$upper eq ""} {
    return ""
  }
  set x0 [expr {$x - $::group_span}]
  set x1 [expr {$x + $::group_span}]
  set y0 [lindex $lower 1]
  set y1 [lindex $upper 3]
  foreach box $::keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return ""
    }
  }
  return [list $lower $upper]
}

# the clock port behind a flop, through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set clock [$cell findITerm CLK]
    if {$clock eq "NULL"} {
      set clock [$cell findITerm A]
    }
    if {$clock eq "NULL"} {
      return ""
    }
    set net [$clock getNet]
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
proc nearest_domain {x y} {
  set best ""
  set best_distance 1e18
  foreach flop $::flops {
    lassign $flop fx fy inst
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  return [clock_port $best]
}

# grid points, then points at the control logic
set core [$block getCoreArea]
set step_x [expr {round([lindex $spare_pitch 0] * $dbu)}]
set step_y [expr {round([lindex $spare_pitch 1] * $dbu)}]
set sites {}
for {set y [expr {[$core yMin] + $step_y / 2}]} {$y < [$core yMax]} {incr y $step_y} {
  for {set x [expr {[$core xMin] + $step_x / 2}]} {$x < [$core xMax]} {incr x $step_x} {
    set rows_here [free_site $x $y]
    if {$rows_here ne ""} {
      lappend sites [list grid $x $rows_here]
    }
  }
}
foreach {pattern count} $spare_near {
  set members {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend members [$inst getLocation]
    }
  }
  if {![llength $members]} {
    error "spares: no cells match $pattern"
  }
  # the group's places spread over the logic's cells, sorted along x, at equal steps
  set members [lsort -integer -index 0 $members]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  for {set i 0} {$i < $count} {incr i} {
    set target [lindex $members [expr {int(($i + 0.5) * [llength $members] / $count)}]]
    lassign $target x y
    set placed 0
    for {set offset 0} {$offset < 120 && !$placed} {incr offset} {
      foreach sign {1 -1} {
        set ty [expr {$y + $sign * $offset * $row_height}]
        foreach dx {0 2 -2 4 -4 8 -8 16 -16 24 -24} {
          set tx [expr {$x + $dx * $dbu}]
          set rows_here [free_site $tx $ty]
          if {$rows_here ne ""} {
            lappend sites [list $pattern $tx $rows_here]
            set placed 1
            break
          }
        }
        if {$placed} {
          break
        }
      }
    }
    if {!$placed} {
      error "spares: no free place near $pattern at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
    }
  }
}

# the groups
set enable_net [$block findNet $scan_enable]
set report [open $run_dir/spares.txt w]
puts $report "# group place x y (um) clock"
set index 0
set total 0
foreach site $sites {
  lassign $site reason x rows_here
  set group [format spare_g%02d $index]
  set y [lindex [lindex $rows_here 0] 1]
  set clock [nearest_domain $x $y]
  if {$clock eq ""} {
    error "spares: no clock port for $group"
  }
  set clock_net [[$block findBTerm $clock] getNet]

  set tie [odb::dbInst_create $block $tie_master ${group}_tie]
  set tie_net [odb::dbNet_create $block ${group}_tie_net]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  foreach {kind master count} $group_cells {
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_$kind$i]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $enable_net }
          SI { }
          default { $iterm connect $tie_net }
        }
      }
      lappend cells $inst
    }
  }

  # half the group on each of its two rows, from the left
  set half [expr {([llength $cells] + 1) / 2}]
  foreach row $rows_here part [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]] {
    lassign $row x0 y0 x1 y1 orient
    set width 0
    foreach inst $part {
      incr width [[$inst getMaster] getWidth]
    }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set cursor [expr {$x0 + (($x - $width / 2 - $x0) / $site_width) * $site_width}]
    foreach inst $part {
      $inst setOrient $orient
      $inst setLocation $cursor $y0
      $inst setPlacementStatus PLACED
      incr cursor [[$inst getMaster] getWidth]
    }
  }

  # the flops stay free for the clock tree
  foreach inst $cells {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1

  puts $report [format "%s %s %.2f %.2f %s" $group $reason [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock]
  incr total [llength $cells]
  incr index
}
close $report
puts "spares: $index groups, $total cells, ties included"

save_stage spares
