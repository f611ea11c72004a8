source flow/setup.tcl
open_clocked_stage $run_dir/eco.odb

file mkdir $run_dir/final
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
