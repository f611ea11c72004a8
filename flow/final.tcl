source flow/setup.tcl
open_clocked_stage $run_dir/eco.odb

file mkdir $run_dir/final

# SLVT stays off hold-critical paths: where a level sets vt_hold_floor, an SLVT cell that
# carries a path with less hold slack at the fast corner takes the LVT master of its
# footprint, if its paths keep vt_setup_floor ps of setup at the slow corner
if {[info exists vt_hold_floor]} {
  pnr_extract_for_timing $platform_dir/rcx_patterns.rules
  set swapped 0
  foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
    if {[regexp {^(DECAP|FILLER|TAPCELL)} [get_property $cell ref_name]]} {
      continue
    }
    # a clock gate's data path is its enable; its output is the gated clock
    if {[string match ICG* [get_property $cell ref_name]]} {
      set hold [get_property [get_pins -of_objects $cell -filter "name == ENA"] slack_min]
    } else {
      set hold [worst_pin_slack $cell slack_min]
    }
    if {$hold >= $vt_hold_floor} {
      continue
    }
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    replace_cell $name [string map {_75t_SL _75t_L} $master]
    set setup [worst_pin_slack $cell slack_max]
    if {$setup < $vt_setup_floor} {
      replace_cell $name $master
      puts [format "final: %s stays %s, %.2f ps of hold, %.2f ps of setup as LVT" $name $master $hold $setup]
      continue
    }
    puts [format "final: %s from %s to LVT, %.2f ps of hold, %.2f ps of setup after" $name $master $hold $setup]
    incr swapped
  }
  puts "final: $swapped SLVT cells to LVT"
}
global_connect
check_placement
write_db $run_dir/final/$level.odb
write_def $run_dir/final/$level.def
write_verilog $run_dir/final/$level.v
write_sdc $run_dir/final/$level.sdc

set cell_layouts [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
# each block's GDS as flow/block_gds.py leaves it for this level
foreach block $hardened_blocks {
  lappend cell_layouts $build_dir/$block/final/$block.block.gds
}
pnr_write_gds $platform_dir/KLayout/asap7.lyt $cell_layouts {fakeram.*} $hardened_blocks $run_dir/final/$level.gds

# the parasitics come last, since extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/final/$level.spef
