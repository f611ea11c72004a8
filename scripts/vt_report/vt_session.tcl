set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set corner $::env(CORNER)
set mode $::env(LZD_MODE)
set task $::env(TASK)
set out_dir $::env(OUT_DIR)
set platform_dir $::env(PLATFORM_DIR)
set slice_lib [expr {[info exists ::env(SLICE_LIB)] ? $::env(SLICE_LIB) : ""}]
set slice_lef [expr {[info exists ::env(SLICE_LEF)] ? $::env(SLICE_LEF) : ""}]
set activity_tcl [expr {[info exists ::env(ACTIVITY_TCL)] ? $::env(ACTIVITY_TCL) : ""}]
set ps 1e-12
set mw 1e-3

proc fail {message} {
  puts "vt_session: FAIL $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty input $path"
  }
  return $path
}

# the corner's libraries as sign-off reads them, with its own copies of the sequential cells
set seq_dir $level_dir/liberty[file normalize $platform_dir]/lib/NLDM
set macros {fakeram7_256x256 fakeram7_64x256 fakeram7_256x32 fakeram_256x128}
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach set {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
               SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    set name asap7sc7p5t_[format $set $vt $corner]
    lappend libraries [expr {[string match SEQ_* $set] ? "$seq_dir/$name" : "$platform_dir/lib/NLDM/$name"}]
  }
}
foreach macro $macros {
  lappend libraries $platform_dir/lib/NLDM/$macro.lib
}
if {$slice_lib ne ""} {
  lappend libraries $slice_lib
}

# the database needs the kit's LEFs to link
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL SRAM} {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  lappend lefs $platform_dir/lef/$macro.lef
}
if {$slice_lef ne ""} {
  lappend lefs $slice_lef
}

set netlist $level_dir/layout/final.v
set spef $level_dir/parasitics/$corner.spef
set sdc $level_dir/timing/$mode/$corner/effective.sdc
foreach path [concat $libraries $lefs [list $netlist $spef $sdc]] {
  need_file $path
}
file mkdir $out_dir
puts "vt_session: $level $task $mode $corner: $netlist $spef $sdc"

if {[catch {
  suppress_message STA 1212
  foreach library $libraries {
    read_liberty $library
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $level
  read_spef $spef
  # sign-off writes its constraints in ns and fF; the kit's unit is the ps
  set_cmd_units -time ns -capacitance fF -resistance kohm
  read_sdc $sdc
  set_cmd_units -time ps
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
} message]} {
  fail "session setup: $message"
}

# Cells are classed by the kit's suffix. Anything else must be a memory or the slice.
proc flavour {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
    return [dict get {R RVT L LVT SL SLVT} $suffix]
  }
  return ""
}

set cells {}
set unclassed {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set class [flavour $master]
  if {$class eq ""} {
    if {$master ni [concat $macros lzd_slice]} {
      dict incr unclassed $master
    }
    set class block
  }
  lappend cells [list $cell [get_full_name $cell] $master $class]
}
if {[dict size $unclassed]} {
  fail "cells of no known threshold: $unclassed"
}
if {![llength $cells]} {
  fail "no cells in $netlist"
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

if {$task eq "hold"} {
  # the whole run's worst hold, to hold against sign-off's own
  set worst [sta::worst_slack_cmd min]
  if {![finite $worst]} {
    fail "no hold slack in $mode at $corner"
  }
  set summary [open $out_dir/summary.tsv w]
  puts $summary "worst_hold_ps\t[format %.4f [expr {$worst / $ps}]]"
  close $summary

  # count and area of each flavour
  set table [open $out_dir/cells.tsv w]
  puts $table [join {instance master flavour area_um2} "\t"]
  foreach item $cells {
    lassign $item cell name master class
    set area [get_property [get_lib_cells -of_objects $cell] area]
    if {![string is double -strict $area]} {
      fail "no area for $master"
    }
    puts $table [join [list $name $master $class $area] "\t"]
  }
  close $table

  # worst hold through each SLVT cell, over all its pins, in ps as the command units give it
  set table [open $out_dir/slvt_hold.tsv w]
  puts $table [join {instance master worst_hold_ps pin} "\t"]
  foreach item $cells {
    lassign $item cell name master class
    if {$class ne "SLVT"} {
      continue
    }
    set least ""
    set least_pin -
    # a clock gate's data path is its enable; its output is the gated clock
    set pins [get_pins -of_objects $cell]
    if {[string match ICG* $master]} {
      set pins [get_pins -of_objects $cell -filter "name == ENA"]
    }
    foreach pin $pins {
      set slack [get_property $pin slack_min]
      if {[finite $slack] && ($least eq "" || $slack < $least)} {
        set least $slack
        set least_pin [get_full_name $pin]
      }
    }
    puts $table [join [list $name $master [expr {$least eq "" ? "untimed" : [format %.4f $least]}] $least_pin] "\t"]
  }
  close $table

  # the cells on the worst hold path, which the self-test puts an SLVT cell onto
  set table [open $out_dir/worst_hold_path.tsv w]
  puts $table [join {instance master pin} "\t"]
  set path [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
  if {$path eq ""} {
    fail "no worst hold path in $mode at $corner"
  }
  foreach point [get_property $path points] {
    set pin [$point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    puts $table [join [list [get_full_name $cell] [get_property $cell ref_name] [get_full_name $pin]] "\t"]
  }
  close $table
  puts [format "vt_session: %s hold %s %s done, worst %.4f ps" $level $mode $corner [expr {$worst / $ps}]]
} elseif {$task eq "power"} {
  if {$activity_tcl ne ""} {
    need_file $activity_tcl
    if {[catch {source $activity_tcl} message]} {
      fail "activity unread: $message"
    }
  }
  set text [with_output_to_variable report {report_activity_annotation}; set report]
  set annotation [open $out_dir/annotation.txt w]
  puts $annotation $text
  close $annotation

  set table [open $out_dir/power.tsv w]
  puts $table [join {instance master flavour internal_mw switching_mw leakage_mw total_mw} "\t"]
  set scene [sta::cmd_scene]
  foreach item $cells {
    lassign $item cell name master class
    set figures [sta::instance_power $cell $scene]
    if {[llength $figures] != 4} {
      fail "no power for $name: $figures"
    }
    set line [list $name $master $class]
    foreach value $figures {
      if {![finite $value]} {
        fail "power of $name is $value"
      }
      lappend line [format %.6e [expr {$value / $mw}]]
    }
    puts $table [join $line "\t"]
  }
  close $table
  puts "vt_session: $level power $mode $corner done, [llength $cells] cells"
} else {
  fail "no task $task"
}
