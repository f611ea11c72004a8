# Placed cells of one stage of a level by class, with the end that each hold cell
# protects and the reason for each repair cell. Writes one line per hold, repair and
# clock cell to $OUT (tab-separated); scripts/cell_classes/cell_classes.py counts them.
#
# Environment: LEVEL, BUILD_DIR, STAGE_ODB (the stage's database), OUT, and SPEF
# (parasitics of a routed stage; without it, the placement's estimate).
source flow/setup.tcl
open_clocked_stage $::env(STAGE_ODB)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set out [open $::env(OUT) w]
puts $out [join {name master area class kind start end slack_ff skew_ff launch_gate capture_gate fanout hpwl load_ff slack_ss} "\t"]

proc stop {text} {
  puts "cell_classes: ERROR $text"
  exit 1
}

# the class that the names given by synthesis, the tree and the repairs stand for, as
# the final checks count them
proc name_class {name} {
  if {[string match spare_g* $name]} {
    return spare
  } elseif {[string match clkbuf_* $name] || [string match core_clk_* $name] || [string match cfg_clk_* $name] ||
      [string match *_clock $name] || [string match *_clock_delay_* $name]} {
    return clock_tree
  } elseif {[string match hold* $name] || [string match eco_hold* $name]} {
    return hold
  } elseif {[regexp {^(rebuffer|split|input|output|wire|max_length|load_slew|max_cap|clone|gate_|place|repair|eco_)[0-9_]} $name]} {
    return other_repair
  }
  return logic
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock gate (or "none") that drives a clock pin, through the tree's buffers
array set gate_of_net {}
proc clock_gate {iterm} {
  set net [$iterm getNet]
  set path {}
  while {$net ne "NULL" && $net ne ""} {
    set name [$net getName]
    if {[info exists ::gate_of_net($name)]} {
      set gate $::gate_of_net($name)
      break
    }
    lappend path $name
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      set gate none
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$inst getName]
      break
    }
    set next ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        set next [$candidate getNet]
        break
      }
    }
    set net $next
  }
  if {![info exists gate]} {
    set gate none
  }
  foreach name $path {
    set ::gate_of_net($name) $gate
  }
  return $gate
}

# the clock gate of a register's clock pin; "-" where it has none, such as a port
proc register_gate {inst} {
  if {$inst eq "NULL"} {
    return -
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    return -
  }
  return [clock_gate $clock]
}

# the kind of a path's end and start
proc end_kind {pin} {
  if {[get_property $pin is_port]} {
    set name [get_full_name $pin]
    if {[string match m_axi_* $name]} {return axi4_port}
    if {[string match scan_out* $name]} {return scan_port}
    return register_port
  }
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {$ref in $::macro_masters} {return memory_input}
  if {$ref in $::hardened_blocks} {return slice_port}
  set lib_pin [get_property $pin lib_pin_name]
  if {$lib_pin eq "SI"} {return scan_hop}
  return register
}

proc start_kind {pin} {
  if {[get_property $pin is_port]} {
    set name [get_full_name $pin]
    if {[string match m_axi_* $name]} {return axi4_port}
    if {[string match scan_in* $name]} {return scan_port}
    if {[regexp {^(core|cfg)_rst_n$} $name]} {return reset_port}
    return register_port
  }
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {$ref in $::macro_masters} {return memory_output}
  if {$ref in $::hardened_blocks} {return link}
  return register
}

# a hold cell's class: the kind of end that its worst hold path at the fast corner has
proc hold_class {start_kind end_kind} {
  switch $end_kind {
    scan_hop - memory_input - slice_port {return $end_kind}
    axi4_port - register_port - scan_port {return $end_kind}
  }
  switch $start_kind {
    axi4_port - register_port - scan_port - reset_port - link {return $start_kind}
  }
  return register_to_register
}

set ps 1e-12
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set name [$inst getName]
  set class [name_class $name]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set fields [list $name [$master getName] [format %.4f $area] $class]
  if {$class in {logic clock_tree spare}} {
    puts $out [join [concat $fields [lrepeat 11 -]] "\t"]
    incr counted
    continue
  }
  set output [output_iterm $inst]
  if {$output eq ""} {
    stop "$name has no output"
  }
  set pin_name "$name/[[$output getMTerm] getName]"
  if {$class eq "hold"} {
    set worst ""
    foreach path [find_timing_paths -through [get_pins $pin_name] -path_delay min -corner fast -group_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      lappend fields untimed - - - - - - - - - -
    } else {
      set start [get_property $worst startpoint]
      set end [get_property $worst endpoint]
      set skind [start_kind $start]
      set ekind [end_kind $end]
      set kind [hold_class $skind $ekind]
      # the launch clock's arrival is that of the path's first point, the start's clock pin
      # or the port, whose input delay counts from its reference register's clock
      set launch [get_property [lindex [get_property $worst points] 0] arrival]
      set skew [expr {[$worst target_clk_delay] / $ps - $launch}]
      set launch_gate -
      set capture_gate -
      if {$kind eq "scan_hop"} {
        set launch_inst [$block findInst [get_full_name [get_cells -of_objects $start]]]
        set capture_inst [$block findInst [get_full_name [get_cells -of_objects $end]]]
        set launch_gate [register_gate $launch_inst]
        set capture_gate [register_gate $capture_inst]
      }
      # the same cell's worst hold path at the slow corner, where the tree's skew is larger
      set slow ""
      foreach path [find_timing_paths -through [get_pins $pin_name] -path_delay min -corner slow -group_path_count 1] {
        if {$slow eq "" || [get_property $path slack] < $slow} {
          set slow [get_property $path slack]
        }
      }
      lappend fields $kind "$skind:[get_full_name $start]" "$ekind:[get_full_name $end]" \
        [format %.2f [expr {[get_property $worst slack]}]] [format %.2f $skew] $launch_gate $capture_gate - - - \
        [expr {$slow eq "" ? "-" : [format %.2f $slow]}]
    }
  } elseif {$class eq "other_repair"} {
    # the net that the cell drives: its loads, their spread and their pin load at FF
    set net [$output getNet]
    if {$net eq "NULL"} {
      stop "$name drives no net"
    }
    set fanout 0
    set load 0.0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr fanout
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      incr fanout
    }
    set hpwl 0.0
    if {[llength $xs]} {
      lassign [$inst getLocation] x0 y0
      lappend xs $x0
      lappend ys $y0
      set hpwl [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    }
    set load [get_property [get_nets [$net getName]] capacitance]
    lappend fields - - - - - - - $fanout [format %.1f $hpwl] [format %.2f $load] -
  }
  puts $out [join $fields "\t"]
  incr counted
}
close $out
puts "cell_classes: $counted cells written to $::env(OUT)"
