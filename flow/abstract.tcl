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
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $run_dir/final/$level.spef
write_timing_model -library_name ${level}_$corner $run_dir/abstract/${level}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $run_dir/abstract/$level.lef
}
