set level $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/$level/final/$level.def"}]
set block_lef [expr {[info exists ::env(BLOCK_LEF)] ? $::env(BLOCK_LEF) : "$build_dir/lzd_slice/abstract/lzd_slice.lef"}]
set out_file [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build_dir/final_checks/$level.txt"}]
set cfg_file flow/$level.cfg.tcl

# limits of the specification
set slvt_limit 28.0
set utilization_target 54.0
set utilization_tolerance 1.0
set channel_limit 12.0

set failures 0
set results {}
proc result {name ok figure} {
  global failures results
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok} {
    incr failures
  }
  lappend results [format "%-4s %-18s %s" $verdict $name $figure]
  puts [lindex $results end]
}

proc stop {message} {
  puts "FAIL final_checks: $message"
  exit 1
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

foreach path [list $def_file $cfg_file] {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "missing or empty $path"
  }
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
if {[llength $hardened_blocks]} {
  if {![file isfile $block_lef]} {
    stop "missing $block_lef"
  }
  read_lef $block_lef
}
read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  stop "$def_file holds no $level"
}
set core [$block getCoreArea]
puts "final_checks: $level, $def_file"

# Fill and decap cells (CORE SPACER) count neither to the utilization nor to the
# thresholds; taps count to the utilization, as at placement, but not to the thresholds.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used_area 0.0
set spacer_area 0.0
set macros {}
set vt_count {}
set vt_area {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  set type [$master getType]
  if {[$master isBlock]} {
    set used_area [expr {$used_area + $area}]
    lappend macros $inst
    continue
  }
  if {$type eq "CORE_SPACER"} {
    set spacer_area [expr {$spacer_area + $area}]
    continue
  }
  set used_area [expr {$used_area + $area}]
  if {$type eq "CORE_WELLTAP"} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr vt_count $flavour
  dict set vt_area $flavour [expr {([dict exists $vt_area $flavour] ? [dict get $vt_area $flavour] : 0.0) + $area}]
}
if {[llength $unknown]} {
  stop "cells of no known threshold: [lrange [lsort -unique $unknown] 0 4]"
}
if {![dict size $vt_count]} {
  stop "no standard cells in $def_file"
}

# threshold shares
set cells [tcl::mathop::+ {*}[dict values $vt_count]]
set cell_area [tcl::mathop::+ {*}[dict values $vt_area]]
foreach flavour {R L SL} {
  if {![dict exists $vt_count $flavour]} {
    dict set vt_count $flavour 0
    dict set vt_area $flavour 0.0
  }
}
set slvt_count_pct [expr {100.0 * [dict get $vt_count SL] / $cells}]
set slvt_area_pct [expr {100.0 * [dict get $vt_area SL] / $cell_area}]
result slvt_count [expr {$slvt_count_pct <= $slvt_limit}] \
  [format "%.2f%% of %d cells SLVT (limit %.1f%%), LVT %.2f%%, RVT %.2f%%" $slvt_count_pct $cells $slvt_limit \
    [expr {100.0 * [dict get $vt_count L] / $cells}] [expr {100.0 * [dict get $vt_count R] / $cells}]]
result slvt_area [expr {$slvt_area_pct <= $slvt_limit}] \
  [format "%.2f%% of %.1f um2 SLVT (limit %.1f%%), LVT %.2f%%, RVT %.2f%%" $slvt_area_pct $cell_area $slvt_limit \
    [expr {100.0 * [dict get $vt_area L] / $cell_area}] [expr {100.0 * [dict get $vt_area R] / $cell_area}]]

# utilization
set utilization [expr {100.0 * $used_area / $core_area}]
set figure [format "%.2f%% of %.1f um2 (cells, taps and macros; %.1f um2 of fill and decap left out)" \
  $utilization $core_area $spacer_area]
if {$level eq "lzd_slice"} {
  set limit [expr {$utilization_target + $utilization_tolerance}]
  result utilization [expr {$utilization <= $limit}] \
    [format "%s, target %.1f%%, limit %.1f%%" $figure $utilization_target $limit]
} else {
  result utilization 1 "$figure, no limit"
}

# channels between the slices
if {[llength $hardened_blocks]} {
  set row_blocks {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] in $hardened_blocks} {
      lappend row_blocks [list [[$macro getBBox] xMin] $macro]
    }
  }
  set row_blocks [lsort -integer -index 0 $row_blocks]
  if {[llength $row_blocks] != 4} {
    result channels 0 "[llength $row_blocks] slices, not 4"
  } else {
    set gaps {}
    for {set i 0} {$i < 3} {incr i} {
      set left [[lindex $row_blocks $i 1] getBBox]
      set right [[lindex $row_blocks [expr {$i + 1}] 1] getBBox]
      lappend gaps [um [expr {[$right xMin] - [$left xMax]}]]
    }
    lassign $gaps first column second
    result channels [expr {max($first, $second) <= $channel_limit}] \
      [format "S0 to S1 %.3f um, S2 to S3 %.3f um (limit %.1f), centre column %.3f um" $first $second $channel_limit $column]
  }
}

# placed cells by class, from the names that synthesis, the tree and the repairs give
set classes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set name [$inst getName]
  if {[string match spare_g* $name]} {
    set class spare
  } elseif {[string match clkbuf_* $name] || [string match core_clk_* $name] || [string match cfg_clk_* $name] ||
      [string match *_clock $name] || [string match *_clock_delay_* $name]} {
    set class clock_tree
  } elseif {[string match hold* $name] || [string match eco_hold* $name]} {
    set class hold
  } elseif {[regexp {^(rebuffer|split|input|output|wire|max_length|load_slew|max_cap|clone|gate_|place|repair|eco_)[0-9_]} $name]} {
    set class other_repair
  } else {
    set class logic
  }
  dict incr classes $class
}
foreach class {logic clock_tree hold other_repair spare} {
  if {![dict exists $classes $class]} {
    dict set classes $class 0
  }
}
lappend results [format "cells: logic %d, clock tree %d, hold %d, other repair %d, spare %d" \
  [dict get $classes logic] [dict get $classes clock_tree] [dict get $classes hold] [dict get $classes other_repair] \
  [dict get $classes spare]]
puts [lindex $results end]

file mkdir [file dirname $out_file]
set summary [open $out_file w]
puts $summary [join $results "\n"]
close $summary
puts "final_checks: $failures failed"
exit [expr {$failures > 0}]
