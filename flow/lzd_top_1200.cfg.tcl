# The top of the 1.2 GHz grade, read after flow/lzd_top.cfg.tcl (LZD_GRADE=1200).

# clock tree
# Built with a look at the data paths, the grade's register tree had 511 buffers and
# 21.7 ps of skew where release 1.5's had 732 and 10.5 ps, and the links of the two east
# slices lay 37 ps apart at slow after the routed trim (dev trial t3).
set clock_tree_plain 1
# The repairs keep the clock gates out of their DC masters: built for its sinks alone,
# the tree let the write ports' gates take ICGx4DC_ASAP7_75t_R, whose enable needs 110 ps
# of setup at slow against 49 ps of ICGx5_ASAP7_75t_L, and the ready inputs missed by
# 54 to 74 ps (dev trial t4).
set repair_dont_use {ICGx*DC_ASAP7_75t_*}

# The port budgets' reference register for setup is picked at slow, as sign-off's slow
# session picks it, and for hold at fast. One pick at fast read setup at slow about 6 ps
# better than sign-off (release 1.5, dev run 014c).
set port_setup_reference_corner slow

# global route
# the estimate reads the kit's extraction rules, so that hold repair pads the links and
# the memories' inputs for the routed top's clock and not for the estimate's
set global_route_rules 1

# eco and final
# Cells of paths with less than the ports' 10 ps of setup take the master of their
# function, drive and flavour that gives the most setup, SLVT only where every path
# through them keeps 11 ps of hold at the fast corner, and the final stage takes any SLVT
# cell under that hold back to LVT; the report holds SLVT to 10 ps on sign-off's
# extraction.
set eco_vt_setup 10.0
set vt_hold_floor 11.0
set vt_setup_floor 0.0
# The links into the slices whose data arrive within 15 ps of the slices' budgets take
# the same step (the clock, scan and test inputs have none): the slices' views let the top's side of slice 0's in_data[112] run
# through an INVx1 of 161 ps, 8.4 ps past the budget in flat timing (dev trial t8d).
set eco_link_budgets {out_ready 356.0 core_clk {} scan_* {} core_rst_n {} test_mode {} * 500.0}
set eco_link_margin 15.0
# with both picks made as sign-off makes them, the recovery aims at the ports' 10 ps
set eco_recover_setup 10.0
# the ports' hold aim is 3 ps, and the stage reads sign-off's extraction
set eco_port_hold 4
# A port's path short of the 40 ps that a delay cell costs takes a plain buffer, which
# cost 17.6 ps of setup at SS on dev trial t8c, where it keeps 24 ps.
set eco_fine_delay_cell BUFx2_ASAP7_75t_R
set eco_fine_setup_floor 24.0
