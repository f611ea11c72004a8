source flow/setup.tcl
open_stage scan_swap

set block [ord::get_db_block]
set core [$block getCoreArea]
core_geometry
# fakeram pins are on M4: whole M4 pitches from the die origin put them on tracks
set pin_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]

# macros by master and rank of instance name, or by a pattern on the name without escapes
foreach place $macro_places {
  lassign $place master_name which x_formula y_formula orient
  set candidates {}
  foreach inst [$block getInsts] {
    if {[string match $master_name [[$inst getMaster] getName]]} {
      lappend candidates [$inst getName]
    }
  }
  set candidates [lsort -dictionary $candidates]
  if {[string is integer -strict $which]} {
    set name [lindex $candidates $which]
  } else {
    set name {}
    foreach candidate $candidates {
      if {[string match $which [string map {\\ ""} $candidate]]} {
        lappend name $candidate
      }
    }
    if {[llength $name] > 1} {
      error "macro $master_name $which: [llength $name] instances match"
    }
    set name [lindex $name 0]
  }
  if {$name eq ""} {
    error "macro $master_name $which: no instance"
  }
  set master [[$block findInst $name] getMaster]
  set mw [ord::dbu_to_microns [$master getWidth]]
  set mh [ord::dbu_to_microns [$master getHeight]]
  set x [expr {$core_x + [expr $x_formula]}]
  set y [expr {floor(($core_y + [expr $y_formula]) / $pin_pitch + 1e-6) * $pin_pitch}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient

  # the snap to tracks may push a macro flush with the edge out of the core: step back
  set box [[$block findInst $name] getBBox]
  set over_x [expr {max(0.0, [ord::dbu_to_microns [expr {[$box xMax] - [$core xMax]}]])}]
  set over_y [expr {max(0.0, [ord::dbu_to_microns [expr {[$box yMax] - [$core yMax]}]])}]
  if {$over_x > 0 || $over_y > 0} {
    set x [expr {$x - ($over_x > 0 ? $over_x + $pin_pitch : 0)}]
    set y [expr {$y - ($over_y > 0 ? $over_y + $pin_pitch : 0)}]
    [$block findInst $name] setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
  }
  puts [format "%-40s %-16s %9.3f %9.3f %s" $name $master_name $x $y $orient]
}

foreach inst [$block getInsts] {
  if {[$inst isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] has no place"
  }
}

# rows around the macros, and taps
tapcell -tapcell_master $tap_master -distance $tap_distance -halo_width_x $row_halo -halo_width_y $row_halo \
  -row_min_width $row_min_width

save_stage macros
