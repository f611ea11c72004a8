source scripts/flat_timing/flat_session.tcl
set slice_sdc [expr {[info exists ::env(SLICE_SDC)] ? $::env(SLICE_SDC) : "constraints/lzd_slice.sdc"}]
need_file $slice_sdc
set failures {}

# The slice's own constraints are run in a child interpreter with stand-ins for the
# timer's commands, so that its budgets are read as the slice was built to them.
set child [interp create]
$child eval {
  set ::delays {}
  set ::uncertainty {}
  proc unknown {args} { return "" }
  proc source {args} { return "" }
  proc get_ports {args} { return [lindex $args end] }
  proc all_outputs {} { return "*" }
  proc all_inputs {} { return "*" }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  proc set_clock_uncertainty {args} {
    dict set ::uncertainty [expr {"-hold" in $args ? "hold" : "setup"}] [lindex $args end-1]
  }
  proc record {kind words} {
    set sides {}
    set values {}
    for {set i 0} {$i < [llength $words]} {incr i} {
      set word [lindex $words $i]
      switch -- $word {
        -max - -min {lappend sides [string range $word 1 end]}
        -clock - -reference_pin {incr i}
        -add_delay - -clock_fall - -rise - -fall - -network_latency_included - -source_latency_included {}
        default {lappend values $word}
      }
    }
    if {[llength $values] != 2} {
      error "unread $kind delay: $words"
    }
    if {![llength $sides]} {
      set sides {max min}
    }
    foreach side $sides {
      lappend ::delays [list $kind $side {*}$values]
    }
  }
  proc set_input_delay {args} { record input $args }
  proc set_output_delay {args} { record output $args }
  set ::reset_bound ""
  proc set_max_delay {args} {
    set from [lsearch -exact $args -from]
    if {$from >= 0 && [lindex $args $from+1] eq "core_rst_n" && "-to" ni $args} {
      set ::reset_bound [lindex $args 0]
    }
  }
}
$child eval [list set ::env(LZD_MODE) $mode]
set sdc_text [read [set channel [open $slice_sdc]]][close $channel]
if {[catch {$child eval $sdc_text} message]} {
  fail "slice constraints unread: $message"
}
set slice_delays [$child eval {set ::delays}]
set slice_uncertainty [$child eval {set ::uncertainty}]
set slice_reset_bound [$child eval {set ::reset_bound}]
interp delete $child
if {![llength $slice_delays] || ![dict exists $slice_uncertainty setup] || ![dict exists $slice_uncertainty hold]} {
  fail "no port delays or uncertainty in $slice_sdc for $mode"
}
set setup_uncertainty [dict get $slice_uncertainty setup]
set hold_uncertainty [dict get $slice_uncertainty hold]

# constraints that differ when flat
# The top bounds the raw reset to each slice's pin, which is no endpoint in a flat
# design. The bound is restated at the cells inside the slice that the pin drives, and
# a path that runs on through them gets the top's share and the slice's own bound.
if {$mode ne "shift"} {
  if {![info exists ::slice_reset_share] || ![string is double -strict $::slice_reset_share]} {
    fail "no slice_reset_share in $top_sdc"
  }
  if {![string is double -strict $slice_reset_bound]} {
    fail "no bound on core_rst_n in $slice_sdc for $mode"
  }
  set reset_loads {}
  foreach slice $slices {
    set loads {}
    foreach pin [get_fanout -from [get_pins $slice/core_rst_n] -pin_levels 1] {
      if {[in_slice [get_full_name $pin] $slice] && [get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
        lappend loads $pin
      }
    }
    if {![llength $loads]} {
      fail "$slice/core_rst_n drives no cell"
    }
    set_max_delay $::slice_reset_share -ignore_clock_latency -from [get_ports core_rst_n] -to $loads
    set_max_delay [expr {$::slice_reset_share + $slice_reset_bound}] -ignore_clock_latency -from [get_ports core_rst_n] -through $loads
    lappend reset_loads $slice $loads
  }
  dict for {slice loads} $reset_loads {
    set path [lindex [find_timing_paths -path_delay max -from [get_ports core_rst_n] -to $loads] 0]
    if {$path eq ""} {
      fail "no reset path to $slice"
    }
    puts [format "flat: %s reset bound %.1f ps at %s, slack %.2f ps; %.1f ps beyond" $slice $::slice_reset_share \
      [join [lmap pin $loads {get_full_name $pin}] {, }] [get_property $path slack] \
      [expr {$::slice_reset_share + $slice_reset_bound}]]
  }
}

# slack
set summary {}
foreach {side check} {max setup min hold} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  if {![string is double -strict $wns] || ![string is double -strict $tns]} {
    fail "no $check slack from the timer"
  }
  lappend summary [list $check wns [format %.2f $wns] tns [format %.2f $tns]]
  if {$wns < 0} {
    lappend failures [format "%s slack %.2f ps, TNS %.2f ps" $check $wns $tns]
  }
}

# worst paths
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew capacitance input_pin} \
  -digits 2 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew capacitance input_pin} \
  -digits 2 > $out_dir/hold_paths.rpt
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -format end -digits 2 > $out_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -format end -digits 2 > $out_dir/hold_ends.rpt
set worst {}
foreach {side check} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    fail "no $check path"
  }
  lappend worst [list $check [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [format %.2f [get_property $path slack]]]
}

# The worst path of each placement, across the slice's pins or into a register of the
# slice or of the top's logic beside it (g_slice[N]), so that the nearest and the
# farthest slice both show.
set data_pins [all_registers -edge_triggered -data_pins]
set placement_worst {}
foreach slice $slices {
  set prefix [regsub {\.u_slice$} $slice .]
  set ends {}
  foreach pin $data_pins {
    if {[string equal -length [string length $prefix] $prefix [get_full_name $pin]]} {
      lappend ends $pin
    }
  }
  foreach {side check} {max setup min hold} {
    set path ""
    foreach found [list [find_timing_paths -path_delay $side -through [get_pins $slice/*] -group_path_count 1 -sort_by_slack] \
      [find_timing_paths -path_delay $side -to $ends -group_path_count 1 -sort_by_slack]] {
      set found [lindex $found 0]
      if {$found ne "" && ($path eq "" || [get_property $found slack] < [get_property $path slack])} {
        set path $found
      }
    }
    if {$path eq ""} {
      fail "no $check path in $slice"
    }
    lappend placement_worst [list $check $slice [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]]]
  }
}

# the budget of a port on one side; later delays replace earlier ones, as in the timer
proc budget {port direction side} {
  set found ""
  foreach delay $::slice_delays {
    lassign $delay kind delay_side value patterns
    if {$kind ne $direction || $delay_side ne $side} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set found $value
      }
    }
  }
  return $found
}

proc timed {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}

# port budgets
set period [get_property [get_clocks core_clk] period]

# Outside shift, scan_en is 0 at every scan flop, so the scan ports carry no data, and
# the top times its own scan ports over two periods. They are judged in shift only.
set dataless [expr {$mode eq "shift" ? {} : {scan_in* scan_out*}}]
set dataless_reason "scan_en is 0 at every scan flop outside shift, so the chains carry no data"

# Slice outputs that the top leaves open, each with its reason. Any other untimed port,
# and any of these once the top loads it, fails the check.
set open_reasons [dict create \
  in_ready "the top leaves it open, because the slice holds it high whenever it is out of reset"]
set budget_rows {}
set untimed {}
set not_judged {}
set breaches {}
foreach slice $slices {
  # The slice's constraints count its budgets from the clock pin of the register nearest
  # the mean arrival, early for outputs and late for inputs.
  set arrivals {}
  foreach pin [slice_flop_clocks $slice] {
    dict set arrivals $pin [midway $pin]
  }
  if {![dict size $arrivals]} {
    fail "no flops in $slice"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set reference ""
  dict for {pin arrival} $arrivals {
    if {$reference eq "" || abs($arrival - $mean) < $nearest} {
      set reference $pin
      set nearest [expr {abs($arrival - $mean)}]
    }
  }
  lassign [clock_arrival $reference] reference_early reference_late
  puts [format "flat: %s mean clock arrival %.2f ps over %d flops, reference %s" $slice $mean [dict size $arrivals] \
    [get_full_name $reference]]

  # An input is measured at the slice's cells that it feeds, so the wire inside the slice
  # counts to the top side too. An output is measured from its driver in the slice with
  # the slack at the top's cells that it feeds, which only paths through the port reach;
  # the driver's other loads in the slice are left out that way.
  foreach pin [get_pins $slice/*] {
    set port [get_property $pin name]
    set direction [get_property $pin direction]
    set budget_max [budget $port $direction max]
    set budget_min [budget $port $direction min]
    if {$budget_max eq "" && $budget_min eq ""} {
      continue
    }
    set skip 0
    foreach pattern $dataless {
      if {[string match $pattern $port]} {
        set skip 1
      }
    }
    if {$skip} {
      lappend not_judged [list $slice/$port $dataless_reason]
      continue
    }
    set inner {}
    set outer {}
    set neighbours [expr {$direction eq "input" ? [get_fanout -from $pin -pin_levels 1] : \
      [concat [get_fanin -to $pin -pin_levels 1] [get_fanout -from $pin -pin_levels 1]]}]
    foreach next $neighbours {
      set inside [in_slice [get_full_name $next] $slice]
      set next_direction [get_property $next direction]
      if {$direction eq "input" && $inside && $next_direction eq "input"} {
        lappend inner $next
      } elseif {$direction eq "output" && $inside && $next_direction eq "output"} {
        lappend inner $next
      } elseif {$direction eq "output" && !$inside && $next_direction eq "input"} {
        lappend outer $next
      }
    }
    set outside_max ""
    set outside_min ""
    if {$direction eq "input"} {
      foreach cell_pin $inner {
        set late [get_property $cell_pin arrival_max]
        set early [get_property $cell_pin arrival_min]
        if {[timed $late]} {
          set value [expr {$late - $reference_late}]
          if {$outside_max eq "" || $value > $outside_max} {set outside_max $value}
        }
        if {[timed $early]} {
          set value [expr {$early - $reference_early}]
          if {$outside_min eq "" || $value < $outside_min} {set outside_min $value}
        }
      }
    } elseif {![llength $outer]} {
      # no load on the top side, as for in_ready
    } elseif {[llength $inner] == 1} {
      set late [get_property $inner arrival_max]
      set early [get_property $inner arrival_min]
      foreach cell_pin $outer {
        set setup_slack [get_property $cell_pin slack_max]
        set hold_slack [get_property $cell_pin slack_min]
        if {[timed $late] && [timed $setup_slack]} {
          set value [expr {$period + $reference_early - $setup_uncertainty - ($late + $setup_slack)}]
          if {$outside_max eq "" || $value > $outside_max} {set outside_max $value}
        }
        if {[timed $early] && [timed $hold_slack]} {
          set value [expr {$reference_late + $hold_uncertainty - ($early - $hold_slack)}]
          if {$outside_min eq "" || $value < $outside_min} {set outside_min $value}
        }
      }
    } else {
      fail "$slice/$port has [llength $inner] drivers in the slice"
    }
    if {$outside_max eq "" && $outside_min eq ""} {
      set reason ""
      if {$direction eq "output" && ![llength $outer]} {
        dict for {pattern text} $open_reasons {
          if {[string match $pattern $port]} {
            set reason $text
          }
        }
      }
      lappend untimed [list $slice/$port $reason]
      if {$reason eq ""} {
        lappend failures "untimed port without a reason: $slice/$port"
      }
      continue
    }
    set bus [regsub {\[\d+\]$} $port {}]
    lappend budget_rows [list $slice $bus $port $direction $budget_max $outside_max $budget_min $outside_min]
    if {$budget_max ne "" && $outside_max ne "" && $outside_max > $budget_max} {
      lappend breaches [format "%s/%s: top side takes %.1f ps of a %.1f ps budget" $slice $port $outside_max $budget_max]
    }
    if {$budget_min ne "" && $outside_min ne "" && $outside_min < $budget_min} {
      lappend breaches [format "%s/%s: top side holds %.1f ps against a %.1f ps minimum" $slice $port $outside_min $budget_min]
    }
  }
}
if {![llength $budget_rows]} {
  fail "no slice port was measured"
}
foreach breach $breaches {
  lappend failures "budget $breach"
}

# ports not timed or not judged, each with its reason
set channel [open $out_dir/untimed.tsv w]
puts $channel [join {port verdict reason} "\t"]
foreach row $untimed {
  lassign $row name reason
  puts $channel [join [list $name untimed [expr {$reason eq "" ? "none" : $reason}]] "\t"]
}
foreach row $not_judged {
  lassign $row name reason
  puts $channel [join [list $name "not judged" $reason] "\t"]
}
close $channel

# budgets by bus, worst bit
set channel [open $out_dir/budgets.tsv w]
puts $channel [join {slice port direction bits budget_ps budget_pct top_ps top_pct margin_ps worst_bit hold_budget_ps top_hold_ps hold_margin_ps} "\t"]
set buses {}
foreach row $budget_rows {
  lassign $row slice bus port
  dict lappend buses [list $slice $bus] $row
}
dict for {key rows} $buses {
  lassign $key slice bus
  set worst_max ""
  set worst_min ""
  foreach row $rows {
    lassign $row - - port direction budget_max outside_max budget_min outside_min
    if {$outside_max ne "" && ($worst_max eq "" || $outside_max > $worst_max)} {
      set worst_max $outside_max
      set worst_bit $port
    }
    if {$outside_min ne "" && ($worst_min eq "" || $outside_min < $worst_min)} {
      set worst_min $outside_min
    }
  }
  if {$worst_max eq ""} {
    set worst_bit -
  }
  set cells [list $slice $bus $direction [llength $rows]]
  if {$budget_max ne "" && $worst_max ne ""} {
    lappend cells [format %.1f $budget_max] [format %.1f [expr {100.0 * $budget_max / $period}]] \
      [format %.1f $worst_max] [format %.1f [expr {100.0 * $worst_max / $period}]] [format %.1f [expr {$budget_max - $worst_max}]]
  } else {
    lappend cells - - - - -
  }
  lappend cells $worst_bit
  if {$budget_min ne "" && $worst_min ne ""} {
    lappend cells [format %.1f $budget_min] [format %.1f $worst_min] [format %.1f [expr {$worst_min - $budget_min}]]
  } else {
    lappend cells - - -
  }
  puts $channel [join $cells "\t"]
}
close $channel

# summary
set channel [open $out_dir/summary.tsv w]
puts $channel "mode\t$mode"
puts $channel "corner\t$corner"
puts $channel "period_ps\t[format %.1f $period]"
foreach row $summary {
  lassign $row check - wns - tns
  puts $channel "${check}_wns_ps\t$wns"
  puts $channel "${check}_tns_ps\t$tns"
}
foreach row $worst {
  lassign $row check from to slack
  puts $channel "${check}_worst_path\t$from -> $to ($slack ps)"
}
foreach row $placement_worst {
  lassign $row check slice from to slack
  puts $channel "${check}_worst_$slice\t$from -> $to ($slack ps)"
}
set margins {}
foreach row $budget_rows {
  lassign $row slice bus port direction budget_max outside_max
  if {$budget_max ne "" && $outside_max ne ""} {
    lappend margins [list [expr {$budget_max - $outside_max}] $slice/$port $budget_max $outside_max]
  }
}
lassign [lindex [lsort -real -index 0 $margins] 0] margin worst_port budget_max outside_max
puts $channel [format "budget_worst\t%s takes %.1f ps (%.1f%%) of %.1f ps (%.1f%%)" $worst_port $outside_max \
  [expr {100.0 * $outside_max / $period}] $budget_max [expr {100.0 * $budget_max / $period}]]
puts $channel "budget_ports\t[llength $budget_rows]"
set unexplained {}
foreach row $untimed {
  if {[lindex $row 1] eq ""} {
    lappend unexplained [lindex $row 0]
  }
}
puts $channel [string trimright "budget_untimed\t[llength $untimed], [llength $unexplained] without a reason [join $unexplained {, }]"]
puts $channel "budget_not_judged\t[llength $not_judged]"
puts $channel "budget_breaches\t[llength $breaches]"
puts $channel "result\t[expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $channel

puts "flat: $mode $corner [join [lmap row $summary {join $row { }}] {, }]"
foreach failure $failures {
  puts "flat: FAIL $failure"
}
exit [expr {[llength $failures] > 0}]
