source flow/setup.tcl

set corner $::env(CORNER)
file mkdir $run_dir/abstract

# one corner a session, or every view takes the slow clock-to-output
read_libraries $corner
read_db $run_dir/final/$level.odb
# the views carry plain timing, as sign-off reads it, without the flow's margins
pnr_plain_timing

# the driving cell of the clock port would be counted into every arc of the view
set source [open $sdc_file]
set lines {}
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\y} $line]} {
    lappend lines $line
  }
}
close $source
set view_sdc $run_dir/abstract/${level}_views_$corner.sdc
set target [open $view_sdc w]
puts $target [join $lines "\n"]
close $target
set ::clock_tree_built 1
# one corner a session: the setup side keeps its own register, as in sign-off
unset -nocomplain ::port_setup_offset
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $run_dir/final/$level.spef
write_timing_model -library_name ${level}_$corner $run_dir/abstract/${level}_$corner.lib

# Clock arrival at the port registers, midway between early and late, from the clock pin.
# The level above balances its own port registers on this figure, and the chip on the
# top's. Test and reset inputs reach every register and are left out.
set test_ports [get_ports {scan_en test_mode core_rst_n cfg_rst_n scan_in* scan_out*}]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $test_ports $port] < 0} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $test_ports $port] < 0} {
    lappend outputs $port
  }
}
set port_clocks {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
  if {[get_property $pin is_port]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    continue
  }
  foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock"] {
    dict set port_clocks [get_full_name $clock_pin] $clock_pin
  }
}
proc port_register_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
  }
  if {![llength $arrivals]} {
    error "abstract: no clocked port registers"
  }
  return $arrivals
}
proc mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}
set arrivals [port_register_arrivals [dict values $port_clocks]]
# The figure moves with the slew at the clock pin, by about 0.3 ps a ps at slow, so it is
# given for a sharp edge and for a ramp, and the level above reads it at its own slew.
set ramp 40.0
foreach clock [all_clocks] {
  set_input_transition $ramp [get_property $clock sources]
}
set ramped [port_register_arrivals [dict values $port_clocks]]
set figure [open $run_dir/abstract/${level}_${corner}_port_clock.txt w]
puts $figure [format "registers %d min %.2f mean %.2f max %.2f" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals]]
puts $figure [format "input slew %.1f ps: mean %.2f" $ramp [mean $ramped]]
close $figure
puts "abstract: port registers' clock, [read [set figure [open $run_dir/abstract/${level}_${corner}_port_clock.txt]]]"
close $figure

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $run_dir/abstract/$level.lef
}
