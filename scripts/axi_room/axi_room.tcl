set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set platform_dir $::env(PLATFORM_DIR)
set seq_dir $::env(SEQ_LIB_DIR)
set def_file $::env(DEF)
set spef_file $::env(SPEF)
set sdc_file $::env(SDC)
set slice_lib $::env(SLICE_LIB)
set slice_lef $::env(SLICE_LEF)
set ps 1e-12

proc fail {message} {
  puts "axi_room: FAIL $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty input $path"
  }
  return $path
}

# libraries of the corner as sign-off reads them, with its own copies of the sequential cells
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
lappend libraries $slice_lib

set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL SRAM} {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  lappend lefs $platform_dir/lef/$macro.lef
}
lappend lefs $slice_lef

foreach path [concat $libraries $lefs [list $def_file $spef_file $sdc_file]] {
  need_file $path
}
file mkdir $out_dir
puts "axi_room: $corner: $def_file $spef_file $slice_lib"

if {[catch {
  suppress_message STA 1212
  foreach library $libraries {
    read_liberty $library
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def_file

  # The port budgets pick their reference register on the timed tree, so the parasitics
  # go in ahead of the constraints. They are read again afterwards, because nets that
  # were timed while the constraints were read keep their reduced models.
  read_spef $spef_file
  set ::clock_tree_built 1
  set ::env(LZD_MODE) func
  source $sdc_file
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  read_spef $spef_file
} message]} {
  fail "session setup: $message"
}

# drivers that the parasitics leave out
set unannotated {}
set text [string trim [with_output_to_variable report {report_parasitic_annotation -report_unannotated}; set report]]
set counts 0
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    incr counts
  } elseif {$line ne "" && $counts > 0} {
    dict set unannotated $line 1
  } elseif {$line ne ""} {
    fail "unparsed line of the parasitic annotation report: $line"
  }
}
if {$counts != 2} {
  fail "parasitic annotation report without its two counts"
}

proc midway {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      fail "no clock arrival at [get_full_name $pin]"
    }
  }
  return [list $early $late [expr {($early + $late) / 2.0}]]
}

# the top's core_clk flops, without the macros (memories and slices)
set block_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}
set register_clocks {}
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $block_masters} {
    dict set register_clocks [get_full_name $pin] $pin
  }
}
if {![dict size $register_clocks]} {
  fail "no core_clk registers"
}

# Clock arrivals are read ahead of the path searches: a search from the ports leaves
# filtered arrivals behind, and reading a pin's arrival after it crashes the timer.
set clock_arrival {}
set gate_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == CLK"]
foreach pin [concat [dict values $register_clocks] $gate_clocks] {
  dict set clock_arrival [get_full_name $pin] [midway $pin]
}

set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
if {![llength $axi_inputs]} {
  fail "no AXI4 input ports"
}
if {![llength $axi_outputs]} {
  fail "no AXI4 output ports"
}

# the AXI4 ports' delays as the timer holds them
write_sdc -no_timestamp $out_dir/constraints.sdc
set port_delays {}
foreach line [split [read [set channel [open $out_dir/constraints.sdc]]] "\n"] {
  if {![regexp {^set_(input|output)_delay } $line] || ![string match "*get_ports*m_axi_*" $line]} {
    continue
  }
  if {![regexp {^set_(input|output)_delay (\S+) (.*) \[get_ports \{?(m_axi_[^\s\}]+)\}?\]$} $line - direction value options port]
      || ![string is double -strict $value] || [regexp -- {-(rise|fall|clock_fall|network_latency_included|source_latency_included)\M} $options]} {
    fail "unparsed line of the written constraints: $line"
  }
  set sides {}
  foreach side {max min} {
    if {[regexp "(^|\\s)-${side}(\\s|\$)" $options]} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set reference -
  regexp {\-reference_pin \[get_pins \{?([^\s\}]+)\}?\]} $options - reference
  foreach side $sides {
    dict set port_delays [list $port $side] [list $direction [expr {[sta::time_ui_sta $value] / $ps}] $reference]
  }
}
close $channel
set delays [open $out_dir/delays.tsv w]
puts $delays [join {port direction side delay_ps reference} "\t"]
foreach port [concat $axi_inputs $axi_outputs] {
  foreach side {max min} {
    set key [list [get_full_name $port] $side]
    if {![dict exists $port_delays $key]} {
      fail "[get_full_name $port] has no $side delay"
    }
    lassign [dict get $port_delays $key] direction delay reference
    puts $delays [join [list [lindex $key 0] $direction $side [format %.3f $delay] $reference] "\t"]
  }
}
close $delays

set paths [open $out_dir/paths.tsv w]
puts $paths [join {side end start slack_ps role capture_clock capture_master clock_early_ps clock_late_ps
  required_ps check_ps capture_delay_ps} "\t"]
set points [open $out_dir/points.tsv w]
puts $points [join {side end index pin edge arrival_ps kind instance master} "\t"]
set port_registers {}
set end_count 0

foreach side {max min} {
  # the worst path from an AXI4 input to each end, over all path groups
  set worst {}
  foreach end [find_timing_paths -from $axi_inputs -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    if {![dict exists $worst $name] || [$end slack] < [[dict get $worst $name] slack]} {
      dict set worst $name $end
    }
  }
  dict for {name end} $worst {
    set slack [$end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e-6} {
      fail "$name has no $side slack"
    }
    set start [get_full_name [get_property $end startpoint]]
    set capture -
    set capture_master -
    set clock {- - -}
    set clock_path [$end target_clk_path]
    if {$clock_path ne "NULL" && $clock_path ne ""} {
      set clock_pin [$clock_path pin]
      set capture [get_full_name $clock_pin]
      set capture_master [get_property [get_cells -of_objects $clock_pin] ref_name]
      if {![dict exists $clock_arrival $capture]} {
        fail "$name is captured at $capture, which is neither a flop nor a clock gate"
      }
      set clock [lmap value [dict get $clock_arrival $capture] {format %.3f $value}]
      if {[dict exists $register_clocks $capture]} {
        dict set port_registers $capture [dict get $register_clocks $capture]
      }
    }
    set timing [lmap value [list [$end data_required_time] [$end margin] [$end target_clk_delay]] {
      expr {[string is double -strict $value] ? [format %.3f [expr {$value / $ps}]] : "-"}
    }]
    puts $paths [join [list $side $name $start [format %.3f [expr {$slack / $ps}]] [$end check_role] \
      $capture $capture_master {*}[lrange $clock 0 1] {*}$timing] "\t"]

    set index 0
    foreach point [get_property $end points] {
      set pin [$point pin]
      set pin_name [get_full_name $pin]
      if {$index == 0} {
        set kind port
        set instance -
        set master -
      } else {
        set kind [expr {[$pin is_driver] ? "cell" : "wire"}]
        set cell [get_cells -of_objects $pin]
        set instance [get_full_name $cell]
        set master [get_property $cell ref_name]
      }
      if {$kind eq "cell" && [dict exists $unannotated $pin_name]} {
        fail "$pin_name on the path to $name drives a net without parasitics"
      }
      puts $points [join [list $side $name $index $pin_name [$point edge] \
        [format %.3f [expr {[$point arrival] / $ps}]] $kind $instance $master] "\t"]
      incr index
    }
    incr end_count
  }
  if {![dict size $worst]} {
    fail "no $side paths from the AXI4 inputs"
  }
}
close $paths
close $points

# the worst path to each AXI4 output
set outputs [open $out_dir/outputs.tsv w]
puts $outputs [join {side port start slack_ps role} "\t"]
foreach side {max min} {
  set worst {}
  foreach end [find_timing_paths -to $axi_outputs -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    if {![dict exists $worst $name] || [$end slack] < [[dict get $worst $name] slack]} {
      dict set worst $name $end
    }
  }
  foreach port $axi_outputs {
    set name [get_full_name $port]
    if {![dict exists $worst $name]} {
      set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
      if {$value ni {0 1}} {
        fail "the AXI4 output $name has no $side path"
      }
      puts $outputs [join [list $side $name "constant $value" - -] "\t"]
      continue
    }
    set end [dict get $worst $name]
    if {![string is double -strict [$end slack]] || abs([$end slack]) > 1e-6} {
      fail "$name has no $side slack"
    }
    puts $outputs [join [list $side $name [get_full_name [get_property $end startpoint]] \
      [format %.3f [expr {[$end slack] / $ps}]] [$end check_role]] "\t"]
  }
}
close $outputs

# every end that an AXI4 input reaches must have been timed
set timed {}
foreach line [split [string trim [read [set channel [open $out_dir/paths.tsv]]]] "\n"] {
  dict set timed [lindex [split $line "\t"] 1] 1
}
close $channel
set reached [get_fanout -from $axi_inputs -endpoints_only -flat]
if {![llength $reached]} {
  fail "the AXI4 inputs reach no end"
}
set untimed {}
foreach pin $reached {
  if {![dict exists $timed [get_full_name $pin]]} {
    lappend untimed [get_full_name $pin]
  }
}
if {[llength $untimed]} {
  fail "[llength $untimed] ends reached from the AXI4 inputs have no slack: [lrange $untimed 0 9]"
}

# launch registers of the AXI4 outputs
foreach pin [get_fanin -to $axi_outputs -startpoints_only -flat] {
  set name [get_full_name $pin]
  if {[dict exists $register_clocks $name]} {
    dict set port_registers $name $pin
  }
}

proc clock_row {channel group registers} {
  set values {}
  foreach name [dict keys $registers] {
    if {![dict exists $::clock_arrival $name]} {
      fail "no clock arrival at $name"
    }
    lappend values [lindex [dict get $::clock_arrival $name] 2]
  }
  if {![llength $values]} {
    fail "no registers in $group"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $channel [join [list $group [llength $values] [format %.3f $mean] [format %.3f [tcl::mathfunc::min {*}$values]] \
    [format %.3f [tcl::mathfunc::max {*}$values]]] "\t"]
}

set clocks [open $out_dir/clocks.tsv w]
puts $clocks [join {group registers mean_ps min_ps max_ps} "\t"]
clock_row $clocks core_clk_registers $register_clocks
clock_row $clocks axi4_port_registers $port_registers
set at [lsearch -exact $::core_outside -reference_pin]
if {$at < 0} {
  fail "the port budgets have no reference pin: $::core_outside"
}
set reference [lindex $::core_outside $at+1]
clock_row $clocks "reference [get_full_name $reference]" [dict create [get_full_name $reference] $reference]
close $clocks

puts "axi_room: $corner worst setup [format %.3f [worst_slack -max]] ps, worst hold [format %.3f [worst_slack -min]] ps over all ends"
puts "axi_room: $corner done, $end_count path ends from [llength $axi_inputs] AXI4 inputs, [llength $reached] ends reached, [llength $axi_outputs] AXI4 outputs, [dict size $unannotated] drivers without parasitics"
