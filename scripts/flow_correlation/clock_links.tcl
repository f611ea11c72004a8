# For each slice: the clock arrival and slew at its clock pin, and the clock arrival at
# the top's link registers of that slice, in ps, through the session's clock_arrival and
# clock_slew, which take a pin name and a corner. Arrivals are midway between early and
# late, and the slew is the late rising one, as the flow's clock trim reads them.
proc write_clock_links {path corner masters} {
  set registers [lmap pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {get_full_name $pin}]
  set channel [open $path w]
  set slices 0
  foreach master $masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
      set name [get_full_name $cell]
      if {![regexp {\[(\d+)\]} $name -> index]} {
        fail "no index in the name of slice $name"
      }
      set pin $name/core_clk
      if {[catch {list [clock_arrival $pin $corner] [clock_slew $pin $corner]} figures]} {
        fail "no clock figure at $pin at $corner: $figures"
      }
      puts $channel [join [list slice $name $master {*}[lmap value $figures {format %.3f $value}]] "\t"]

      set arrivals {}
      foreach register $registers {
        if {[string match "g_slice\\\[$index\\\].u_link*" $register]} {
          if {[catch {clock_arrival $register $corner} arrival]} {
            fail "no clock arrival at $register at $corner: $arrival"
          }
          lappend arrivals $arrival
        }
      }
      if {![llength $arrivals]} {
        fail "no link registers of $name"
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts $channel [join [list link $name [llength $arrivals] [format %.3f $mean] \
        [format %.3f [tcl::mathfunc::min {*}$arrivals]] [format %.3f [tcl::mathfunc::max {*}$arrivals]]] "\t"]
      incr slices
    }
  }
  close $channel
  if {$slices == 0} {
    fail "no instance of $masters"
  }
}
