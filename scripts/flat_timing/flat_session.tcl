set corner $::env(CORNER)
set mode $::env(LZD_MODE)
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff"}]
set top_sdc [expr {[info exists ::env(TOP_SDC)] ? $::env(TOP_SDC) : "constraints/lzd_top.sdc"}]
set out_dir $::env(OUT_DIR)
set slice_count 4
set slice_prefix {g_slice[%d].u_slice}

# The flow's settings read the kit's libraries; they also make a run folder, which
# goes with this run's output.
file mkdir $out_dir
set ::env(LEVEL) lzd_top
set ::env(BUILD_DIR) $out_dir
source flow/setup.tcl

proc fail {message} {
  puts "flat: FAIL $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty input $path"
  }
  return $path
}

set top_netlist [need_file $signoff_dir/lzd_top/layout/final.v]
set slice_netlist [need_file $signoff_dir/lzd_slice/layout/final.v]
# sign-off names each corner's parasitics by the kit's tag (SS, TT, FF)
set top_spef [need_file $signoff_dir/lzd_top/parasitics/$corner_tag($corner).spef]
set slice_spef [need_file $signoff_dir/lzd_slice/parasitics/$corner_tag($corner).spef]
need_file $top_sdc
puts "flat: $mode at $corner: $top_netlist $slice_netlist $top_spef $slice_spef $top_sdc"

# cells and macros of both levels; the slice comes from its netlist, never its Liberty view
set hardened_blocks {}
set macro_masters {fakeram7_64x256 fakeram7_256x32 fakeram_256x128 fakeram7_256x256}
read_libraries $corner
read_verilog $slice_netlist
read_verilog $top_netlist
link_design lzd_top

# Linking from Liberty alone turns any cell without a timing view into an empty box,
# so every such cell must be a physical-only one.
set physical_only {TAPCELL_* FILLER* DECAP*}
set masters {}
foreach cell [get_cells -hierarchical *] {
  dict incr masters [get_property $cell ref_name]
}
set boxed {}
dict for {master count} $masters {
  if {[llength [get_lib_cells -quiet */$master]] || $master in {lzd_top lzd_slice}} {
    continue
  }
  set physical 0
  foreach pattern $physical_only {
    if {[string match $pattern $master]} {
      set physical 1
    }
  }
  if {!$physical} {
    lappend boxed "$master ($count)"
  }
}
if {[llength $boxed]} {
  fail "cells without a timing view: [join $boxed {, }]"
}

set slices {}
for {set index 0} {$index < $slice_count} {incr index} {
  set name [format $slice_prefix $index]
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "lzd_slice" || ![get_property $cell is_hierarchical]} {
    fail "$name is not a linked lzd_slice netlist"
  }
  lappend slices $name
}

# parasitics: the top's, then the slice's once for each placement
read_spef $top_spef
foreach name $slices {
  read_spef -path $name $slice_spef
}

# A driver may lack parasitics only where its net reaches no other pin, or where it
# is a tie cell, whose constant has no delay.
set annotation [string trim [with_output_to_variable text {report_parasitic_annotation -report_unannotated}; set text]]
set unannotated {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} [string trim $line] -> count]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} [string trim $line] -> partial]} {
    set section partial
  } elseif {[string trim $line] eq ""} {
    continue
  } elseif {$section eq "unannotated"} {
    lappend unannotated [string trim $line]
  } elseif {$section eq "partial"} {
    fail "partly annotated driver [string trim $line]"
  } else {
    fail "unparsed line of the parasitic annotation report: $line"
  }
}
if {![info exists count] || ![info exists partial]} {
  fail "parasitic annotation report without its counts"
}
set loaded_unannotated {}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    fail "unannotated driver $name is neither pin nor port"
  }
  if {![get_property $pin is_port] && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > [expr {[get_property $pin is_port] ? 0 : 1}]} {
    lappend loaded_unannotated $name
  }
}
if {[llength $loaded_unannotated]} {
  fail "[llength $loaded_unannotated] loaded drivers without parasitics: [lrange $loaded_unannotated 0 4]"
}
puts "flat: parasitics on every loaded driver ([llength $unannotated] drivers without loads left out)"

# clock arrival at a register clock pin, early and late, in ps
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e9} {
      fail "no clock arrival at [get_full_name $pin]"
    }
  }
  return [list $early $late]
}

proc midway {pin} {
  lassign [clock_arrival $pin] early late
  return [expr {($early + $late) / 2.0}]
}

# flops only: macros and clock gates are no sinks of the tree
proc is_flop_clock {pin} {
  return [regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]
}

proc in_slice {name slice} {
  return [string equal -length [string length $slice/] $slice/ $name]
}

proc slice_flop_clocks {slice} {
  set pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[in_slice [get_full_name $pin] $slice] && [is_flop_clock $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc top_flop_clocks {{clock core_clk}} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match {g_slice*.u_slice/*} [get_full_name $pin]] && [is_flop_clock $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc stats {values} {
  set count [llength $values]
  if {$count == 0} {
    return {0 - - -}
  }
  set sum [tcl::mathop::+ {*}$values]
  return [list $count [tcl::mathfunc::min {*}$values] [expr {$sum / $count}] [tcl::mathfunc::max {*}$values]]
}

# Sign-off times the top with the slices as views, so the top's port budgets count
# from the mean clock arrival at the top's own registers. at_mean_arrival would take
# the slices' registers into the mean here, so the SDC is handed this procedure, which
# picks the top's register nearest the mean of the top's own.
proc top_reference {clock} {
  set_propagated_clock [all_clocks]
  set arrivals {}
  foreach pin [top_flop_clocks $clock] {
    dict set arrivals $pin [midway $pin]
  }
  if {![dict size $arrivals]} {
    fail "no registers of $clock in the top"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set reference ""
  dict for {pin arrival} $arrivals {
    if {$reference eq "" || abs($arrival - $mean) < $nearest} {
      set reference $pin
      set nearest [expr {abs($arrival - $mean)}]
    }
  }
  puts [format "flat: %s port budgets from %s, %.2f ps from the mean of %d top registers" $clock \
    [get_full_name $reference] $nearest [dict size $arrivals]]
  return [list -clock $clock -reference_pin $reference]
}
set ::port_reference top_reference
# one corner a session, as in sign-off: no setup side moved to another corner's register
unset -nocomplain ::port_setup_offset

# The SDC counts the port budgets from the mean arrival only once it knows the tree is built.
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]

# The constraints take the period from LZD_GRADE. Both runs must have been timed at it, as
# the configuration that each run names gives it, or the budgets would be another build's.
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set grade [expr {[info exists ::env(LZD_GRADE)] && $::env(LZD_GRADE) ne "" ? "LZD_GRADE $::env(LZD_GRADE)" : "no LZD_GRADE"}]
set sdc_period [get_property [get_clocks core_clk] period]
foreach level {lzd_top lzd_slice} {
  if {[catch {exec $python scripts/signoff_config.py --run $signoff_dir/$level period core_clk $mode} run_period]} {
    fail "no core_clk period of the run in $signoff_dir/$level: $run_period"
  }
  if {abs($run_period - $sdc_period) > 0.05} {
    fail [format "core_clk period %.1f ps from %s (%s), and the run in %s was timed at %.1f ps" \
      $sdc_period $top_sdc $grade $signoff_dir/$level $run_period]
  }
}
puts [format "flat: core_clk period %.1f ps in %s, as both runs were timed" $sdc_period $mode]
