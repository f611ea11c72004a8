# The top of the 1.2 GHz grade, read after flow/lzd_top.cfg.tcl (LZD_GRADE=1200).

# global route
# the estimate reads the kit's extraction rules, so that hold repair pads the links and
# the memories' inputs for the routed top's clock and not for the estimate's
set global_route_rules 1

# The port budgets' reference register for setup is picked at slow, as sign-off's slow
# session picks it, and for hold at fast. One pick at fast read setup at slow about 6 ps
# better than sign-off (release 1.5, dev run 014c).
set port_setup_reference_corner slow
# with both picks made as sign-off makes them, the recovery aims at the ports' 10 ps
set eco_recover_setup 10.0
