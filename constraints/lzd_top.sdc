# LZD_MODE is func or shift in sign-off. The layout runs without it: func timing with
# scan_en left free, so that shift paths get hold repair too.
set mode [expr {[info exists ::env(LZD_MODE)] ? $::env(LZD_MODE) : "layout"}]
set shift [expr {$mode eq "shift"}]

# The grade: LZD_GRADE=1200 gives the 1.2 GHz grade's period and AXI4 budgets; without
# it the constraints are the 1.0667 GHz design's.
set grade [expr {[info exists ::env(LZD_GRADE)] && $::env(LZD_GRADE) ne "" ? $::env(LZD_GRADE) : "1067"}]
set func_period [dict get {1067 937.5 1200 833.3} $grade]

# clocks
set core_period [expr {$shift ? 10000.0 : $func_period}]
set cfg_period [expr {$shift ? 10000.0 : 4000.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have a typical view only, so their delays take 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# a slew limit at the outputs, so that repairs buffer the long runs to the pins
set_max_transition 100 [all_outputs]

# test controls
if {$mode eq "func"} {
  # functional mode: no shift, and the resets come through their synchronizers
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$shift} {
  # scan shift: chains shift, and the resets bypass their synchronizers
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
  # layout: the resets come through their synchronizers
  set_case_analysis 0 [get_ports test_mode]
}

# scan chains
# A scan port takes the clock of the registers that it reaches, so that the top's
# cfg_clk chains are timed on cfg_clk. Before the chains are stitched, every scan
# port counts as core_clk.
set cfg_scan_in {}
set cfg_scan_out {}
set cfg_pins [lmap pin [concat [all_registers -clock cfg_clk -data_pins] [all_registers -clock cfg_clk -clock_pins]] {
  get_full_name $pin
}]
foreach port [get_ports scan_in*] {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[get_full_name $pin] in $cfg_pins} {
      lappend cfg_scan_in [get_full_name $port]
      break
    }
  }
}
foreach port [get_ports scan_out*] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[get_full_name $pin] in $cfg_pins} {
      lappend cfg_scan_out [get_full_name $port]
      break
    }
  }
}
set core_scan_in {}
set core_scan_out {}
foreach port [get_ports scan_in*] {
  if {[get_full_name $port] ni $cfg_scan_in} {
    lappend core_scan_in [get_full_name $port]
  }
}
foreach port [get_ports scan_out*] {
  if {[get_full_name $port] ni $cfg_scan_out} {
    lappend core_scan_out [get_full_name $port]
  }
}

# port budgets
source /opt/signoff/sdc.tcl
# The budgets count from the top's own registers. Flat timing, where at_mean_arrival
# would take the slices' registers into the mean, passes a procedure that leaves them out.
if {[info exists ::port_reference]} {
  set core_outside [$::port_reference core_clk]
} else {
  set core_outside [at_mean_arrival core_clk]
}
# The layout picks the register at its hold corner, and may move the setup side's
# delays by the difference to the register that its setup corner picks.
set setup_offset 0.0
if {[info exists ::port_setup_offset]} {
  set setup_offset [$::port_setup_offset core_clk]
}
set cfg_outside [at_mean_arrival cfg_clk]

# The scan ports carry no data in func, and keep a loose budget there so that
# their paths stay timed.
set scan_budget [expr {$shift ? 4000 : 300}]
# the AXI4 ports get 65% of the period, as the specification states the fabric's budget
set axi_budget [expr {$shift ? 4000 : [dict get {1067 610 1200 541.7} $grade]}]
set irq_budget [expr {$shift ? 4000 : 420}]
set reg_budget [expr {$shift ? 4000 : 1800}]

set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set reg_inputs [get_ports -filter "direction == input" reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]

set_input_delay {*}$core_outside -max [expr {$axi_budget + $setup_offset}] $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max [expr {$axi_budget + $setup_offset}] $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs
set_output_delay {*}$core_outside -max [expr {$irq_budget + $setup_offset}] [get_ports irq]
set_output_delay {*}$core_outside -min 0 [get_ports irq]
set_input_delay {*}$core_outside -max [expr {$scan_budget + $setup_offset}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {$scan_budget + $setup_offset}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
if {!$shift} {
  # Outside shift, scan_en is 0 at every scan flop, so no flop takes a scan input and
  # the chains' outputs carry nothing. The core chains cross the die to S2 and S3, so
  # their ports get two core periods here and keep the hold check at the first edge.
  # Proof: every scan flop's SE pin and every clock gate's SE pin is on the scan_en
  # net (the floorplan check's scan_enable item), and scan_en is 0 outside shift, so
  # a value on scan_in reaches no D pin in any cycle and scan_out is never sampled.
  set_multicycle_path 2 -setup -from $core_scan_in
  set_multicycle_path 1 -hold -from $core_scan_in
  set_multicycle_path 2 -setup -to $core_scan_out
  set_multicycle_path 1 -hold -to $core_scan_out
}

set_input_delay {*}$cfg_outside -max $reg_budget $reg_inputs
set_input_delay {*}$cfg_outside -min 0 $reg_inputs
set_output_delay {*}$cfg_outside -max $reg_budget $reg_outputs
set_output_delay {*}$cfg_outside -min 0 $reg_outputs
if {[llength $cfg_scan_in]} {
  set_input_delay {*}$cfg_outside -max $scan_budget [get_ports $cfg_scan_in]
  set_input_delay {*}$cfg_outside -min 0 [get_ports $cfg_scan_in]
}
if {[llength $cfg_scan_out]} {
  set_output_delay {*}$cfg_outside -max $scan_budget [get_ports $cfg_scan_out]
  set_output_delay {*}$cfg_outside -min 0 [get_ports $cfg_scan_out]
}

# resets
# The handshake outputs fall through their reset synchronizers' asynchronous set, and
# the timer follows no path through a set or clear pin unless this is on. In shift,
# test_mode closes the synchronizers' side of the bypass, so the new arcs end there.
set ::sta_preset_clear_arcs_enabled 1

# The raw reset reaches each slice's pin through the top in 1.2 ns, in every mode. The
# slices count this share into their own budgets (Interface, Slice ports).
set slice_reset_share 1200
set slice_resets [get_pins -of_objects [get_cells -filter "ref_name == lzd_slice" *] -filter "name == core_rst_n"]
if {$shift} {
  set_input_delay {*}$core_outside -max 4000 [get_ports core_rst_n]
  set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
  set_input_delay {*}$cfg_outside -max 4000 [get_ports cfg_rst_n]
  set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]
} else {
  # The raw resets are asynchronous. Each is bounded to one period of its clock and has
  # no hold check.
  set_max_delay $func_period -ignore_clock_latency -from [get_ports core_rst_n]
  set_max_delay 4000 -ignore_clock_latency -from [get_ports cfg_rst_n]
  if {$mode eq "func"} {
    set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
  } else {
    # shift times the reset pins as data, so the layout repairs their hold and removal too
    set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
    set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]
  }
  # The AXI4 valid and ready outputs must fall within one core_clk period of the reset
  # at its pin, and reg_ack within one cfg_clk period. The timer takes a port's output
  # delay off a maximum delay to that port, so each bound adds the port's budget back.
  set axi_handshakes [get_ports {m_axi_arvalid m_axi_awvalid m_axi_wvalid m_axi_rready m_axi_bready}]
  set_max_delay [expr {$core_period + $axi_budget}] -ignore_clock_latency -from [get_ports core_rst_n] -to $axi_handshakes
  set_max_delay [expr {$cfg_period + $reg_budget}] -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_ports reg_ack]
  # Through the main synchronizer's set and the slices' handshake gates, the raw reset
  # reaches registers that the same reset holds, data registers that it leaves unused,
  # clock gates that open in reset, and the gates of the completion queue's words, which
  # it shuts. Those words keep their entries through the reset, and a gate that sees the
  # reset late passes only a real push. The release comes at least 34 cycles after the
  # assertion, so these paths are bounded to two periods.
  set reset_held [concat [all_registers -clock core_clk -data_pins] \
    [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"]]
  set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports core_rst_n] -to $reset_held
  # the slices' reset pins lead to their own synchronizers
  set_max_delay $slice_reset_share -ignore_clock_latency -from [get_ports core_rst_n] -to $slice_resets
}

# Sign-off times scan_en in shift mode only. The layout times it from the mean clock
# arrival with no outside delay, so its buffer tree to every scan flop and clock gate
# is built for one core cycle and the shift paths still get hold repair.
if {$mode eq "layout"} {
  set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
  # A slice's own scan_en tree takes most of a core period behind its pin, so the
  # top's part to the slices gets a second period here. Only the layout times this:
  # scan_en moves only between shift and capture, with the clocks held, and sign-off
  # times it in shift mode at 10 ns.
  set slice_scan_enables [get_pins -of_objects [get_cells -filter "ref_name == lzd_slice" *] -filter "name == scan_en"]
  set_multicycle_path 2 -setup -from [get_ports scan_en] -to $slice_scan_enables
  set_multicycle_path 1 -hold -from [get_ports scan_en] -to $slice_scan_enables
  # scan_en is timed on core_clk only, and its cfg_clk loads get their buffers from
  # the slew and fanout limits
  set_false_path -from [get_ports scan_en] -to [get_clocks cfg_clk]
  # The top side of a slice output may take 560 ps from the slice's reference register,
  # however early the slice's view drives it. The views drive out_valid about 85 ps
  # ahead of that share, so the layout times the top's side of every slice output
  # 100 ps short of the period.
  set slice_outputs [get_pins -of_objects [get_cells -filter "ref_name == lzd_slice" *] -filter "direction == output"]
  set slice_data_outputs {}
  foreach pin $slice_outputs {
    if {![string match scan_out* [get_property $pin name]]} {
      lappend slice_data_outputs $pin
    }
  }
  # The bound would end on the unloaded in_ready pins themselves, which no top register
  # clocks, so it covers only the outputs that reach the top's registers.
  set slice_data_outputs [lmap pin $slice_data_outputs {
    if {![llength [get_fanout -from $pin -endpoints_only]]} continue
    set pin
  }]
  set_max_delay [expr {$core_period - 100}] -through $slice_data_outputs
}

# crossings
# The clocks are asynchronous. Every path between them ends on a synchronizer or on a
# queue word that a synchronized pointer selects, so it is bounded to one core period
# (the shift period in shift, where the reset pins drive these paths as data) and has
# no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
