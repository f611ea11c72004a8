source flow/setup.tcl
read_libraries slow
read_db $::env(ODB)
set block [ord::get_db_block]
set faults {}

# constraints: every query of the SDC matches something
namespace eval ::unmatched {
  variable queries {}
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::unmatched::$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::unmatched::QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched::queries "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::unmatched::$query $query
}
foreach query $::unmatched::queries {
  lappend faults "constraint matches nothing: $query"
}

# timing: no endpoint without a clock, no register without a clock, no loop.
# Inputs without a delay are left out: the asynchronous ones have a maximum delay instead.
set report $run_dir/place/check_setup.rpt
check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
set text [string trim [read [set channel [open $report]]]][close $channel]
if {$text ne ""} {
  lappend faults "timing setup: [lindex [split $text \n] 0] (see $report)"
}

# macros: placed and fixed, inside the core, on the grid, apart from each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supplies: every power and ground pin is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
        incr open_supplies
        if {$open_supplies <= 10} {
          lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend faults "[expr {$open_supplies - 10}] more supply pins are not on a supply net"
}

puts "checked: [llength $macros] macros, [llength [$block getInsts]] instances"
foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "setup, macros and supplies: pass"
