# gatesyn script; the make include sets the environment
set level $::env(LEVEL)
set out_dir $::env(SYNTH_DIR)
set sdc_file $::env(SDC_FILE)
set platform_dir $::env(PLATFORM_DIR)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# libraries: the cells set the units (ps, fF), so the macros come last
foreach lib $::env(CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
flow_source $platform_dir/setRC.tcl

# registers as written: the RTL check pairs them by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# a leakage price on the fastest cells keeps the SLVT share down
set_layout_estimate -figures [list leak_price $::env(LEAK_PRICE)]

# sources
set boxes {}
foreach box $::env(BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $level {*}$boxes -ignore_assertions {*}$::env(RTL_FILES)
link_design

# clock gates of the RTL stay, also one that is always open
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
write_netlist $out_dir/$level.v

# reports
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv

# cell counts: total, flops, clock gates, macros and each threshold
set counts [dict create total 0 flops 0 clock_gates 0 macros 0 RVT 0 LVT 0 SLVT 0]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[get_property $cell is_macro] || ![string match *_ASAP7_75t_* $ref]} {
    dict incr counts macros
    continue
  }
  dict incr counts total
  if {[regexp {^(DFF|SDF)} $ref]} {
    dict incr counts flops
  }
  if {[string match ICG* $ref]} {
    dict incr counts clock_gates
  }
  switch -glob $ref {
    *_75t_SL { dict incr counts SLVT }
    *_75t_L { dict incr counts LVT }
    *_75t_R { dict incr counts RVT }
  }
}
set out [open $out_dir/cell_counts.txt w]
dict for {name count} $counts {
  puts $out [format "%-12s %8d" $name $count]
}
set slvt_pct [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts total])}]
puts $out [format "%-12s %8.1f" slvt_pct $slvt_pct]
close $out

# the specification allows SLVT in at most 28% of the cells
if {$slvt_pct > $::env(SLVT_MAX_PCT)} {
  puts stderr [format "SLVT in %.1f%% of the cells, over the %s%% allowed" $slvt_pct $::env(SLVT_MAX_PCT)]
  exit 1
}
