# LZD_MODE is func or shift in sign-off. The layout runs without it: func timing with
# scan_en left free, so that shift paths get hold repair too.
set mode [expr {[info exists ::env(LZD_MODE)] ? $::env(LZD_MODE) : "layout"}]
set shift [expr {$mode eq "shift"}]

# The grade: LZD_GRADE=1200 gives the 1.2 GHz grade's period and port budgets; without
# it the constraints are the 1.0667 GHz design's.
set grade [expr {[info exists ::env(LZD_GRADE)] && $::env(LZD_GRADE) ne "" ? $::env(LZD_GRADE) : "1067"}]
set func_period [dict get {1067 937.5 1200 833.3} $grade]

# clock
set core_period [expr {$shift ? 10000.0 : $func_period}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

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
  # functional mode: no shift, and the reset comes through the synchronizer
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$shift} {
  # scan shift: chains shift, and the reset bypasses the synchronizer
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
  # layout: the reset comes through the synchronizer, and scan_en is left free
  set_case_analysis 0 [get_ports test_mode]
}

# port budgets
# Both sides of every port are registered, so the top's register and wire get 560 ps
# (60% of the period) and the slice keeps the rest. One set holds for all four placements.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set port_budget [dict get {1067 560 1200 500} $grade]
set input_budget [expr {$shift ? 4000 : $port_budget}]
set output_budget [expr {$shift ? 4000 : $port_budget}]

set data_inputs [get_ports {cmd_valid cmd_src_addr* cmd_src_len* cmd_dst_len* fetch_ready in_valid in_data*
                             in_stream* in_error out_ready done_ready}]
set data_outputs [all_outputs]
set_input_delay {*}$outside -max $input_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# out_ready selects the enables of the output queue's clock gates, which the tree
# clocks ahead of their registers, so the top's registered out_ready gets 400 ps
set ready_budget [expr {$shift ? 4000 : [dict get {1067 400 1200 356} $grade]}]
set_input_delay {*}$outside -max $ready_budget [get_ports out_ready]
set_output_delay {*}$outside -max $output_budget $data_outputs
# At the grade the top may take an output up to 20 ps before the mean: its link registers
# lie a few ps after the slice's at slow, and the slice's outputs hold over 40 ps at FF.
set output_hold [dict get {1067 0 1200 -20} $grade]
set_output_delay {*}$outside -min $output_hold $data_outputs

# The chains, and the reset in shift, pass from the chip's pins through the top. In
# shift the chip's 4.0 ns outside delay and the top's 1.2 ns share both count as
# outside, and the slice keeps the other 4.8 ns.
set pass_budget [expr {$shift ? 5200 : $port_budget}]
set pass_inputs [get_ports scan_in*]
if {$shift} {
  lappend pass_inputs [get_ports core_rst_n]
}
set_input_delay {*}$outside -max $pass_budget $pass_inputs
set_input_delay {*}$outside -min 0 $pass_inputs
# these replace the data outputs' delays on the chain outputs
set_output_delay {*}$outside -max $pass_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Sign-off times scan_en in shift mode only. The layout times it from the mean clock
# arrival with no outside delay, so its buffer tree to every scan flop and clock gate
# is built for one core cycle and the shift paths still get hold repair.
if {$mode eq "layout"} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# reset
if {!$shift} {
  # The raw reset is asynchronous. It only reaches the synchronizer and the handshake
  # gates, so it is bounded to one period, and in func it has no hold check.
  set_max_delay $func_period -ignore_clock_latency -from [get_ports core_rst_n]
}
if {$mode eq "layout"} {
  # shift times the reset pin as data, so the layout repairs its hold and removal too
  set_input_delay {*}$outside -min 0 [get_ports core_rst_n]
}
