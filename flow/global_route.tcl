source flow/setup.tcl
open_clocked_stage $run_dir/cts.odb

file mkdir $run_dir/global_route
if {[info exists edge_blockages]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach blockage $edge_blockages {
    lassign $blockage layer edge depth
    set depth [ord::microns_to_dbu $depth]
    switch $edge {
      bottom {set box [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $depth}]]}
      top {set box [list [$die xMin] [expr {[$die yMax] - $depth}] [$die xMax] [$die yMax]]}
    }
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
  }
}
global_route -congestion_report_file $run_dir/global_route/congestion.rpt -verbose

# Without the kit's extraction rules the global routes' estimate reads the register
# tree's long nets up to 49 ps late at the link registers and 96 ps at a memory's clock,
# and hold repair pads for it. A level that sets global_route_rules reads them with the rules.
if {[info exists global_route_rules] && $global_route_rules} {
  pnr_extraction_rules $platform_dir/rcx_patterns.rules
}
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
pnr_repair_timing $hold_margin $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $run_dir/global_route/congestion_repair.rpt

estimate_parasitics -global_routing
report_stage global_route
write_db $run_dir/global_route.odb
