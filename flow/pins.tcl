source flow/setup.tcl
open_stage pdn

set block [ord::get_db_block]
set die [$block getDieArea]
set die_w [ord::dbu_to_microns [$die dx]]
set die_h [ord::dbu_to_microns [$die dy]]
core_geometry

# each pin is set on the edge by its centre, which the tool moves in by half the pin
suppress_message PPL 70

# ports in the order given, buses by bit, spread evenly over the free tracks of one stretch of an edge
proc place_pin_group {edge from to layer patterns} {
  global placed
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set matches {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        if {[dict exists $placed [$bterm getName]]} {
          error "pins: [$bterm getName] is in two groups"
        }
        dict set placed [$bterm getName] 1
        lappend matches [$bterm getName]
      }
    }
    if {[llength $matches] == 0} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matches]
  }
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$edge in {bottom top} ? [$grid getGridX] : [$grid getGridY]}]
  set from_dbu [ord::microns_to_dbu $from]
  set to_dbu [ord::microns_to_dbu $to]
  set free {}
  foreach track $tracks {
    if {$track >= $from_dbu && $track <= $to_dbu} {
      lappend free $track
    }
  }
  if {[llength $free] == 0} {
    # a single pin at a point takes the nearest track
    set nearest [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $from_dbu) < abs($nearest - $from_dbu)} {
        set nearest $track
      }
    }
    set free [list $nearest]
  }
  set step [expr {[llength $free] / [llength $names]}]
  if {$step < 2 && [llength $names] > 1} {
    error "pins: [llength $names] ports do not fit between $from and $to um on $edge"
  }
  set first [expr {([llength $free] - $step * ([llength $names] - 1) - 1) / 2}]
  set die [$block getDieArea]
  set index 0
  foreach name $names {
    set track [ord::dbu_to_microns [lindex $free [expr {$first + $index * $step}]]]
    switch $edge {
      bottom {set location [list $track 0]}
      top {set location [list $track [ord::dbu_to_microns [$die yMax]]]}
      left {set location [list 0 $track]}
      right {set location [list [ord::dbu_to_microns [$die xMax]] $track]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  return [llength $names]
}

set placed {}
foreach group $pin_groups {
  lassign $group edge from to layer patterns
  set count [place_pin_group $edge [expr $from] [expr $to] $layer $patterns]
  puts [format "pins: %4d on %-6s %8.3f to %8.3f um, %s" $count $edge [expr $from] [expr $to] $layer]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: [llength $unplaced] ports have no place, such as [lrange $unplaced 0 4]"
}

save_stage pins
