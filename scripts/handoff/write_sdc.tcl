set level $::env(LEVEL)
set mode $::env(LZD_MODE)
set build_dir $::env(BUILD_DIR)
set signoff_dir $::env(SIGNOFF_DIR)
set platform_dir $::env(PLATFORM_DIR)
set sdc_file $::env(SDC)
set out_sdc $::env(OUT)
set out_clocks $::env(CLOCKS_OUT)
set corners {SS TT FF}
array set view_corner {SS slow TT typical FF fast}

proc fail {message} {
  puts "handoff sdc: FAIL $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty input $path"
  }
  return $path
}

# kit and blocks
set cell_flavours {R L SL}
set liberty_sets {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120
                  SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123}
if {$level eq "lzd_top"} {
  set macro_masters {fakeram7_256x256}
  set blocks {lzd_slice}
} else {
  set macro_masters {fakeram7_64x256 fakeram7_256x32 fakeram_256x128}
  set blocks {}
}

set netlist [need_file $build_dir/$level/final/$level.v]
need_file $sdc_file
foreach corner $corners {
  set spef($corner) [need_file $signoff_dir/$level/parasitics/$corner.spef]
}

# every corner in one session, so that the reference register is the one nearest
# the mean at all three
define_corners {*}$corners
foreach corner $corners {
  foreach flavour $cell_flavours {
    foreach set $liberty_sets {
      set name [format $set ${flavour}VT $corner]
      set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_$name.lib*]
      if {![llength $found]} {
        fail "no Liberty asap7sc7p5t_$name in $platform_dir"
      }
      # Sign-off times with its own copies of some kit views. The kit's clock gates hold
      # their clock arc under a condition that the timer cannot decide with scan_en held
      # at 1, which leaves every gated register without a rising edge in shift.
      set view [lindex $found 0]
      if {[file isfile $signoff_dir/$level/liberty$view]} {
        set view $signoff_dir/$level/liberty$view
      }
      read_liberty -corner $corner $view
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner [need_file $platform_dir/lib/NLDM/$master.lib]
  }
  foreach block $blocks {
    read_liberty -corner $corner [need_file $build_dir/$block/abstract/${block}_$view_corner($corner).lib]
  }
}

# the masters' LEF marks the macros and blocks, which are no sinks of the tree
read_lef [need_file $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour $cell_flavours {
  read_lef [need_file $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach master $macro_masters {
  read_lef [need_file $platform_dir/lef/$master.lef]
}
foreach block $blocks {
  read_lef [need_file $build_dir/$block/abstract/$block.lef]
}
read_verilog $netlist
link_design $level

foreach corner $corners {
  read_spef -corner $corner $spef($corner)
}

# A driver may lack parasitics only where its net reaches no other pin, or where it
# is a tie cell.
set annotation [with_output_to_variable text {report_parasitic_annotation -report_unannotated}; set text]
set section ""
set unannotated {}
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
    set section partial
  } elseif {$line eq ""} {
    continue
  } elseif {$section eq "unannotated"} {
    lappend unannotated $line
  } elseif {$section eq "partial"} {
    fail "partly annotated driver $line"
  } else {
    fail "unparsed line of the parasitic annotation report: $line"
  }
}
if {![info exists count] || ![info exists partial]} {
  fail "parasitic annotation report without its counts"
}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  set is_port 0
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
    set is_port 1
  }
  if {![llength $pin]} {
    fail "unannotated driver $name is neither pin nor port"
  }
  if {!$is_port && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set net [expr {$is_port ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > [expr {$is_port ? 0 : 1}]} {
    fail "loaded driver $name without parasitics"
  }
}

# the timer's own settings that constraints may change, which the written SDC leaves out
set timer_settings {sta_preset_clear_arcs_enabled sta_cond_default_arcs_enabled sta_recovery_removal_checks_enabled
  sta_gated_clock_checks_enabled sta_propagate_gated_clock_enable sta_clock_through_tristate_enabled
  sta_internal_bidirect_instance_paths_enabled sta_propagate_all_clocks}
foreach setting $timer_settings {
  set default_setting($setting) [set ::$setting]
}

set ::env(LZD_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set changed_settings {}
foreach setting $timer_settings {
  if {[set ::$setting] ne $default_setting($setting)} {
    lappend changed_settings $setting [set ::$setting]
  }
}
set_propagated_clock [all_clocks]

# clock arrival at a register's clock pin, midway between early and late, in ps
proc arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    fail "no rising clock arrival at [get_full_name $pin] at $corner: [string trim $text]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc is_flop_clock {pin} {
  return [regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]
}

proc flop_clock {pin} {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
    return ""
  }
  return [get_pins [get_full_name $cell]/CLK]
}

# A register that no rising clock edge reaches would be left untimed, and the mean
# and the reference register taken over the others.
set unclocked_registers {}
foreach pin [all_registers -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  if {[is_flop_clock $pin] && (![string is double -strict $late] || $late < -1e9)} {
    lappend unclocked_registers [get_full_name $pin]
  }
}
if {[llength $unclocked_registers]} {
  fail "no rising clock at [llength $unclocked_registers] registers in $mode: [lrange $unclocked_registers 0 9]"
}

# port registers: flops that take a port's data or drive a port; the test and reset
# inputs reach every register and are left out
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set port_flops {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [string match scan_* $name] || $name in {test_mode core_rst_n cfg_rst_n}} {
    continue
  }
  foreach end [get_fanout -from $port -endpoints_only -flat] {
    if {[get_property $end is_port]} {
      continue
    }
    set clock [flop_clock $end]
    if {$clock ne ""} {
      dict set port_flops [get_full_name $clock] $clock
    }
  }
}
foreach port [all_outputs] {
  if {[string match scan_* [get_full_name $port]]} {
    continue
  }
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    if {![get_property $start is_port] && [get_property $start is_register_clock] && [is_flop_clock $start]} {
      dict set port_flops [get_full_name $start] $start
    }
  }
}

proc stats {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 - - -]
  }
  return [list $count [format %.1f [tcl::mathfunc::min {*}$values]] \
    [format %.1f [expr {[tcl::mathop::+ {*}$values] / $count}]] [format %.1f [tcl::mathfunc::max {*}$values]]]
}

# figures of each clock: the budgets' reference register, the mean over every
# register (what the budgets count from) and the port registers
set channel [open $out_clocks w]
puts $channel [join {level mode clock group corner registers min_ps mean_ps max_ps} "\t"]
set notes {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set reference ""
  foreach key [array names ::clock_arrival::chosen $clock_name,*] {
    set reference [string range $key [string length $clock_name,] end]
    set reference_pin $::clock_arrival::chosen($key)
  }
  set ports {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    if {[dict exists $port_flops [get_full_name $pin]]} {
      lappend ports $pin
    }
  }
  foreach corner $corners {
    set mean [format %.1f [mean_clock_arrival $clock_name $corner]]
    puts $channel [join [list $level $mode $clock_name "all registers" $corner - - $mean -] "\t"]
    puts $channel [join [concat [list $level $mode $clock_name "port registers" $corner] \
      [stats [lmap pin $ports {arrival $pin $corner}]]] "\t"]
    if {$reference ne ""} {
      set at [format %.1f [arrival $reference_pin $corner]]
      puts $channel [join [list $level $mode $clock_name "reference $reference" $corner 1 $at $at $at] "\t"]
      lappend notes [list $clock_name $reference $corner $at $mean]
    }
  }
}
close $channel

set body_file $out_sdc.body
write_sdc -no_timestamp $body_file
set body [read [set channel [open $body_file]]][close $channel]
file delete $body_file
if {[regexp {at_mean_arrival|/opt/signoff|(^|\n)\s*source\s} $body]} {
  fail "the written constraints still call the sign-off command's arrival procedures"
}
set missing_settings {}
foreach {setting value} $changed_settings {
  if {![regexp "(^|\n)set $setting $value\n" $body]} {
    lappend missing_settings $setting $value
  }
}

set channel [open $out_sdc w]
set sdc_settings "LZD_MODE $mode[expr {[info exists ::env(LZD_GRADE)] && $::env(LZD_GRADE) ne "" ? ", LZD_GRADE $::env(LZD_GRADE)" : ""}]"
puts $channel "# generated by scripts/handoff/write_sdc.tcl from $sdc_file ($sdc_settings), $level's netlist and"
puts $channel "# its sign-off parasitics at [join $corners {, }]; times in ps, loads in fF, as the kit's Liberty gives them"
puts $channel "#"
puts $channel "# Every port delay counts from the clock arrival at the -reference_pin that it names, the"
puts $channel "# register nearest the mean arrival over the level's registers at all three corners. From"
puts $channel "# the clock port, the reference's clock arrives (midway between early and late, ps):"
foreach note $notes {
  lassign $note clock_name reference corner at mean
  puts $channel "#   $clock_name $corner: $reference at $at, mean over the registers $mean"
}
puts $channel "# A delay D here is D plus that arrival from the edge at the clock port."
puts $channel $body
if {[llength $missing_settings]} {
  puts $channel "# settings of the timer that the constraints change and the writer leaves out"
  foreach {setting value} $missing_settings {
    puts $channel "set $setting $value"
  }
}
close $channel
puts "handoff sdc: $level $mode written to $out_sdc"
