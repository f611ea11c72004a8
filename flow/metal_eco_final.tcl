source flow/setup.tcl
set eco_dir $run_dir/metal_eco
read_corner_libraries {slow fast}
read_physical
read_def $eco_dir/spliced.def
read_constraints
set_propagated_clock [all_clocks]

# no global_connect: the supply connections come with the base's DEF and must stay as they are
check_placement
write_db $eco_dir/$level.odb
write_def $eco_dir/$level.def
write_verilog $eco_dir/$level.v
# The base's constraints are taken as they are: a session from DEF has lost the virtual
# clocks' reference pins on the tree, and the change leaves the tree as it was.
file copy -force $run_dir/final/$level.sdc $eco_dir/$level.sdc

set cell_layouts [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
foreach block $hardened_blocks {
  lappend cell_layouts $build_dir/$block/final/$block.block.gds
}
pnr_write_gds $platform_dir/KLayout/asap7.lyt $cell_layouts {fakeram.*} $hardened_blocks $eco_dir/$level.gds

# the router's check of the whole spliced layout, with the held nets as plain wiring again
pnr_check_route $eco_dir/final_drc.rpt
puts "metal eco: [detailed_route_num_drvs] violations left by the router"
set faults [pnr_check_wiring]
puts "metal eco: $faults wiring faults"
if {$faults != 0} {
  exit 1
}

# the parasitics come last, since extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/$level.spef
