source flow/setup.tcl

read_physical
read_libraries slow
read_verilog $netlist
link_design $level
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set site [[$db findMaster $tap_master] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# cell and macro area, counting each flop as the scan twin that replaces it
set cell_area 0.0
set macro_area 0.0
set macro_count 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![scan_excluded [$inst getName]]} {
    set twin_master [$db findMaster $twin]
    set area [expr {[ord::dbu_to_microns [$twin_master getWidth]] * [ord::dbu_to_microns [$twin_master getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
}
puts [format "cells %d, %.1f um2 with scan twins; macros %d, %.1f um2" $cell_count $cell_area $macro_count $macro_area]

if {[info exists die_size]} {
  # an outline kept from an earlier build, whatever the netlist's area
  lassign $die_size die_width die_height
} elseif {[info exists utilization]} {
  # the top's outline sets the height: four slices, two channels and the centre column side by side make
  # its width, half of that its height, which holds the slice above the strip; with the core area a
  # and margin m, the core height is the root of h^2 + b h - 2a = 0
  set top [interp create]
  $top eval [list source flow/$outline_level.cfg.tcl]
  foreach name {block_channel centre_column core_space strip_height aspect} {
    set top_$name [$top eval [list set $name]]
  }
  interp delete $top
  set tap_master_area [expr {[ord::dbu_to_microns [[$db findMaster $tap_master] getWidth]] * $row_height}]
  set tap_area 0.0
  for {set pass 0} {$pass < 2} {incr pass} {
    set area [expr {($cell_area * (1 + $placement_growth / 100.0) + $macro_area + $tap_area) / ($utilization / 100.0)}]
    set b [expr {$top_strip_height + $top_core_space - 2 * $core_space - $top_block_channel - $top_centre_column / 2}]
    set core_rows [expr {round((-$b + sqrt($b * $b + 8 * $area)) / 2 / $row_height)}]
    set core_height [expr {$core_rows * $row_height}]
    set core_width [expr {$area / $core_height}]
    set tap_area [expr {$core_rows * (floor($core_width / (2.0 * $tap_distance)) + 1) * $tap_master_area}]
  }
  # the width steps are coarse, so the height takes up what the rounding of the width leaves
  set die_width [expr {ceil(($core_width + 2 * $core_space) / $width_step - 1e-6) * $width_step}]
  set core_rows [expr {round($area / ($die_width - 2 * $core_space) / $row_height)}]
  set die_height [expr {$core_rows * $row_height + 2 * $core_space}]
} else {
  # blocks in one row along the north edge with channels between pairs and the centre column
  set block_master [$db findMaster $row_block]
  set block_width [ord::dbu_to_microns [$block_master getWidth]]
  set row_width [expr {4 * $block_width + 2 * $block_channel + $centre_column + 2 * $core_space}]
  set die_height [expr {ceil($row_width / $aspect / $row_height - 1e-6) * $row_height}]
  set die_width [expr {$die_height * $aspect}]
}
set die_width [expr {round($die_width / $site_width) * $site_width}]
set core_box [list $core_space $core_space [expr {$die_width - $core_space}] [expr {$die_height - $core_space}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site [$site getName]
source $platform_dir/openRoad/make_tracks.tcl

set core_area [expr {($die_width - 2 * $core_space) * ($die_height - 2 * $core_space)}]
puts [format "die %.3f x %.3f um, core %.1f um2, %.1f%% before taps and repair" $die_width $die_height $core_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

save_stage floorplan
