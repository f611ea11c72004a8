source scripts/flat_timing/flat_session.tcl

# Top and slice flops at a link must see the same edge, so every port register of a
# link, on either side, lies within this many ps of every other.
set link_spread_limit 30.0
set link_ports {cmd_* fetch_* in_* out_* done_*}
set failures {}

# Every figure is a register's clock arrival midway between early and late, in ps
# from the edge at the core_clk pin, as the port budgets count it.
proc flop_clock {pin} {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
    return ""
  }
  return [get_pins [get_full_name $cell]/CLK]
}

proc registers_before {pin} {
  set found {}
  foreach start [get_fanin -to $pin -startpoints_only] {
    if {![get_property $start is_port] && [get_property $start is_register_clock] && [is_flop_clock $start]} {
      dict set found [get_full_name $start] $start
    }
  }
  return $found
}

proc registers_after {pin} {
  set found {}
  foreach end [get_fanout -from $pin -endpoints_only] {
    if {[get_property $end is_port]} {
      continue
    }
    set clock [flop_clock $end]
    if {$clock ne ""} {
      dict set found [get_full_name $clock] $clock
    }
  }
  return $found
}

proc figures {registers} {
  set values [lmap pin [dict values $registers] {midway $pin}]
  lassign [stats $values] count low mean high
  if {$count == 0} {
    return {0 - - - -}
  }
  return [list $count $low $mean $high [expr {$high - $low}]]
}

proc row {channel name figures} {
  lassign $figures count low mean high spread
  if {$count == 0} {
    puts $channel [join [list $name 0 - - - -] "\t"]
    return
  }
  puts $channel [join [list $name $count [format %.2f $low] [format %.2f $mean] [format %.2f $high] [format %.2f $spread]] "\t"]
}

set channel [open $out_dir/clock_figures.tsv w]
puts $channel [join {group registers min_ps mean_ps max_ps spread_ps} "\t"]

# insertion delay from the core_clk pin to the flops
set top_registers {}
foreach pin [top_flop_clocks] {
  dict set top_registers [get_full_name $pin] $pin
}
row $channel "top core_clk flops" [figures $top_registers]
set slice_means {}
foreach slice $slices {
  set registers {}
  foreach pin [slice_flop_clocks $slice] {
    dict set registers [get_full_name $pin] $pin
  }
  set insertion [figures $registers]
  if {[lindex $insertion 0] == 0} {
    fail "no flops in $slice"
  }
  row $channel "$slice flops" $insertion
  dict set slice_means $slice [lindex $insertion 2]
  set entry {}
  foreach next [get_fanout -from [get_pins $slice/core_clk] -pin_levels 1] {
    if {[get_property $next direction] eq "input" && [in_slice [get_full_name $next] $slice]} {
      lappend entry [midway $next]
    }
  }
  lassign [stats $entry] count low mean high
  if {$count == 0} {
    fail "$slice/core_clk reaches no cell inside the slice"
  }
  puts $channel [join [list "$slice clock pin" $count [format %.2f $low] [format %.2f $mean] [format %.2f $high] \
    [format %.2f [expr {$high - $low}]]] "\t"]
}

# port registers of each slice link, top side and slice side
set links {}
foreach slice $slices {
  set top_side {}
  set slice_side {}
  foreach pin [get_pins $slice/*] {
    set port [get_property $pin name]
    set linked 0
    foreach pattern $link_ports {
      if {[string match $pattern $port]} {
        set linked 1
      }
    }
    if {!$linked} {
      continue
    }
    dict for {name register} [dict merge [registers_before $pin] [registers_after $pin]] {
      if {[in_slice $name $slice]} {
        dict set slice_side $name $register
      } else {
        dict set top_side $name $register
      }
    }
  }
  if {![dict size $top_side] || ![dict size $slice_side]} {
    fail "$slice link: [dict size $top_side] top and [dict size $slice_side] slice port registers"
  }
  set top_figures [figures $top_side]
  set slice_figures [figures $slice_side]
  set link_figures [figures [dict merge $top_side $slice_side]]
  row $channel "$slice link, top side" $top_figures
  row $channel "$slice link, slice side" $slice_figures
  row $channel "$slice link" $link_figures
  set spread [lindex $link_figures 4]
  lappend links [list $slice $spread [expr {[lindex $slice_figures 2] - [lindex $top_figures 2]}]]
  if {$spread > $link_spread_limit} {
    lappend failures [format "%s link: port registers %.2f ps apart (limit %.1f), top side %.2f to %.2f, slice side %.2f to %.2f" \
      $slice $spread $link_spread_limit [lindex $top_figures 1] [lindex $top_figures 3] [lindex $slice_figures 1] \
      [lindex $slice_figures 3]]
  }
}

# the top's AXI4 port registers
set axi {}
foreach port [get_ports m_axi_*] {
  if {[get_property $port direction] eq "input"} {
    set axi [dict merge $axi [registers_after $port]]
  } else {
    set axi [dict merge $axi [registers_before $port]]
  }
}
if {![dict size $axi]} {
  fail "no AXI4 port registers"
}
set axi_figures [figures $axi]
row $channel "AXI4 port registers" $axi_figures
set axi_mean [lindex $axi_figures 2]
set axi_off [tcl::mathfunc::max {*}[lmap pin [dict values $axi] {expr {abs([midway $pin] - $axi_mean)}}]]
close $channel

# summary
set channel [open $out_dir/summary.tsv w]
puts $channel "mode\t$mode"
puts $channel "corner\t$corner"
foreach link $links {
  lassign $link slice spread offset
  puts $channel [format "link\t%s\t%.2f\t%.2f" $slice $spread $offset]
}
puts $channel [format "axi\t%d\t%.2f\t%.2f\t%.2f" [lindex $axi_figures 0] $axi_mean [lindex $axi_figures 4] $axi_off]
puts $channel "result\t[expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $channel

set table [read [set channel [open $out_dir/clock_figures.tsv]]][close $channel]
puts -nonewline $table
foreach link $links {
  lassign $link slice spread offset
  puts [format "clock: %s link port registers %.2f ps apart, slice side %+.2f ps from the top side on average" $slice $spread $offset]
}
puts [format "clock: AXI4 port registers %.2f ps apart, at most %.2f ps from their mean %.2f ps" \
  [lindex $axi_figures 4] $axi_off $axi_mean]
foreach failure $failures {
  puts "clock: FAIL $failure"
}
exit [expr {[llength $failures] > 0}]
