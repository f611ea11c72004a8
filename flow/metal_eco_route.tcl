source flow/setup.tcl
set eco_dir $run_dir/metal_eco
# libraries and constraints, so that the router weighs the change's slack
read_corner_libraries {slow fast}
read_physical
read_def $eco_dir/patched.def
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set change_nets {}
set channel [open $eco_dir/change_nets.txt]
foreach name [split [string trim [read $channel]] \n] {
  dict set change_nets $name 1
}
close $channel

# Every other net is held: its wiring becomes special wiring, shape for shape, so that
# the router takes it as fixed. A held net with pins but no wiring turns special too,
# or the router would route it. Special wiring carries no non-default rule, so the
# wires of a net with one are widened on each side by the rule's spacing less the
# layer's own, from M3 up, where no cell pin lies. The router then keeps the clock
# rule's spacing, which it left unchecked against bare special wiring.
set start [clock milliseconds]
set held 0
set held_bare 0
set held_shapes 0
set widened 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $change_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    incr held_bare
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  set rule [$net getNonDefaultRule]
  $walker begin $wire
  while {[$walker next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      # the via's origin, from its placed box less its own box
      set via_box [$via getBBox]
      odb::dbSBox_create $special_wire $via \
        [expr {[$box xMin] - [$via_box xMin]}] [expr {[$box yMin] - [$via_box yMin]}] NONE
    } else {
      set layer [$shape getTechLayer]
      set extra 0
      if {$rule ne "NULL" && [$layer getRoutingLevel] >= 3} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
          set extra [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
        }
      }
      if {$extra} {
        incr widened
      }
      odb::dbSBox_create $special_wire $layer \
        [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts [format "metal eco: %d nets held with %d shapes, %d of them widened by a rule's spacing, %d held without wiring, in %.1f s" \
  $held $held_shapes $widened $held_bare [expr {([clock milliseconds] - $start) / 1000.0}]]

set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend routed [$net getName]
  }
}
puts "metal eco: nets left to the router: [lsort $routed]"
foreach name [dict keys $change_nets] {
  if {$name ni $routed} {
    puts "metal eco: the change's net $name is special"
    exit 1
  }
}
if {[llength $routed] != [dict size $change_nets]} {
  puts "metal eco: [llength $routed] nets to route, [dict size $change_nets] in the change"
  exit 1
}
set cells_before [llength [$block getInsts]]

# ECO_LAYERS can keep the change off upper layers, so that fewer masks change
set eco_layers [expr {[info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : $signal_layers}]
puts "metal eco: the change is routed on $eco_layers"
set_routing_layers -signal $eco_layers -clock $clock_layers
set start [clock milliseconds]
global_route -verbose
puts [format "metal eco: global route in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
set start [clock milliseconds]
pnr_route_metal_only $eco_dir/route_drc.rpt

# The widened wiring of held nets meets other held wiring closer than the rule, which
# the router reports but which exists in this session only, so only violations that
# involve a net of the change count.
set change_violations 0
set held_violations 0
set report [open $eco_dir/route_drc.rpt]
foreach line [split [read $report] \n] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  set ours 0
  foreach source [regexp -all -inline {net:\S+} $sources] {
    if {[dict exists $change_nets [string range $source 4 end]]} {
      set ours 1
    }
  }
  if {$ours} {
    incr change_violations
  } else {
    incr held_violations
  }
}
close $report
if {$change_violations + $held_violations != [detailed_route_num_drvs]} {
  puts "metal eco: the router's report lists [expr {$change_violations + $held_violations}] violations, its count is [detailed_route_num_drvs]"
  exit 1
}
puts "metal eco: $change_violations violations left by the router on the change's nets, $held_violations between held nets alone"
puts [format "metal eco: detailed route in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

if {[llength [$block getInsts]] != $cells_before} {
  puts "metal eco: the router changed the cell count from $cells_before to [llength [$block getInsts]]"
  exit 1
}
write_def $eco_dir/scratch.def
