# The clock's trunk runs from its pin along the given points, buffered at each. The tree
# is then built below the trunk's last net, so every sink shares the trunk's delay.
proc build_clock_trunk {port master points} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $master]
  set net [[$block findBTerm $port] getNet]
  set sinks [$net getITerms]

  set index 0
  foreach point $points {
    lassign [lmap value $point {uplevel #0 [list expr $value]}] x y
    set name ${port}_trunk_$index
    set inst [odb::dbInst_create $block $buffer $name]
    $inst setLocation [ord::microns_to_dbu [expr {$::core_x + $x}]] [ord::microns_to_dbu [expr {$::core_y + $y}]]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    incr index
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  return [$net getName]
}
