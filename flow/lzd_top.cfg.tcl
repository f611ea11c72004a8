set macro_masters {fakeram7_256x256}
set hardened_blocks {lzd_slice}

# effort of every step, and the area that one percent of the period is worth
set flow_effort high
set area_per_period 10

# floorplan
set row_block lzd_slice
set block_channel 12.0
set centre_column 106.5
set aspect 2.0
# the slices' height leaves this strip beneath them
set strip_height 40.0
set core_space 1.08
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_halo 1.08
# no rows in the channels between slices
set row_min_width 14.0

# macros
# S2 and S3 are mirrored so that every slice turns its output side to the centre column.
# Stacked buffers stand 1.08 um apart, so that the router keeps spacing at the upper one's
# lowest pin.
set column_gap 1.08
set macro_gap 1.08
set macro_derived {
  bw {[master_width lzd_slice]}
  column_x {2 * $bw + $block_channel + $column_gap}
  column_w {$w - 4 * $bw - 2 * $block_channel - 2 * $column_gap}
}
set macro_places {
  {lzd_slice {*g_slice\[0\]*} 0 {$h - $mh} R0}
  {lzd_slice {*g_slice\[1\]*} {$bw + $block_channel} {$h - $mh} R0}
  {lzd_slice {*g_slice\[2\]*} {$w - 2 * $bw - $block_channel} {$h - $mh} MY}
  {lzd_slice {*g_slice\[3\]*} {$w - $bw} {$h - $mh} MY}
  {fakeram7_256x256 {*g_buffer\[0\].u_input_buffer*} {$column_x} {$h - $mh} MY}
  {fakeram7_256x256 {*g_buffer\[0\].u_output_buffer*} {$column_x} {$h - 2 * $mh - $macro_gap} MY}
  {fakeram7_256x256 {*g_buffer\[1\].u_input_buffer*} {$column_x + $column_w - $mw} {$h - $mh} R0}
  {fakeram7_256x256 {*g_buffer\[1\].u_output_buffer*} {$column_x + $column_w - $mw} {$h - 2 * $mh - $macro_gap} R0}
}

# power grid
# straps: layer, width, pitch of a VDD and VSS pair, offset
set rail_layers {M1 M2}
set rail_width 0.018
set straps {
  {M5 0.12 5.4 1.35}
  {M6 0.288 10.8 2.7}
  {M7 0.544 10.8 5.4}
  {M8 1.8 6.0 1.5}
  {M9 1.8 6.0 1.5}
}
# pdngen's default cut arrays break the via spacing rules above M6
set grid_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7 0.078} {M7 M8} {M8 M9 0.114}}
set grid_pins {M9}
set macro_straps {M5 0.12 2.16 0.54}
set macro_connects {{M4 M5} {M5 M6}}
set block_connects {{M6 M7 0.078}}
# The chip's power bumps over the top: a square array of copper pillar bumps 80 um apart,
# VDD and VSS alternating in both directions, the first at half a pitch from the die's
# lower left corner. Each bump's 40 um pad lands on the M9 straps of its net below it.
set bump_pitch 80.0
set bump_pad 40.0

# pins
# edge, stretch in um from the die corner (die_w by die_h), layer, ports in order
# The west pins stay beside the south strip: above it the slice S0 leaves only the core
# spacing to the die's edge, and its wires could not leave the pins there.
set pin_groups {
  {left 2.0 12.0 M4 {core_clk core_rst_n irq cfg_clk cfg_rst_n reg_req reg_we reg_ack reg_addr*
    reg_wdata* reg_rdata*}}
  {left 13.0 {$strip_height - 1.0} M4 {test_mode scan_en scan_in* scan_out*}}
  {bottom {$core_x + $column_x} {$core_x + $column_x + $column_w} M5 {
    m_axi_arvalid m_axi_arready m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst*
    m_axi_arlock m_axi_arcache* m_axi_arprot* m_axi_arqos*
    m_axi_rvalid m_axi_rready m_axi_rid* m_axi_rresp* m_axi_rlast m_axi_rdata*
    m_axi_awvalid m_axi_awready m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst*
    m_axi_awlock m_axi_awcache* m_axi_awprot* m_axi_awqos*
    m_axi_wvalid m_axi_wready m_axi_wlast m_axi_wstrb* m_axi_wdata*
    m_axi_bvalid m_axi_bready m_axi_bid* m_axi_bresp*}}
}

# scan
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
# clock domain and its first and last chain
set scan_chain_ports {core_clk {64 83} cfg_clk {84 87}}
set scan_stripes horizontal
set scan_max_length 600
set scan_exclude {{\.stage1(\[[0-9]+\])?(\$|$)} {\.u_stage1$}}

# The port budgets count from the register nearest the mean clock arrival, which
# sign-off picks at each corner alone, and the flow at the fast one, where the inputs'
# hold is decided. The SDC's own pick, nearest at both corners, reads the AXI4 inputs'
# setup and hold as sign-off does once the wires are read before it, but repair on
# the estimates then leaves setup and hold misses at them that routing does not close.
set port_reference_corner fast

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60

# clock tree and repair, in ps: port registers within 30 ps of the mean arrival, and clock
# pin slew under 60 ps at the typical corner
set clock_max_skew 25
set clock_max_sink_slew 60
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_memory_buffer BUFx8_ASAP7_75t_L
# memories come up to their 50 ps of hold ahead of the registers, where their inputs keep
# 80 ps of setup slack before repair
set memory_clock_early 50
set memory_setup_reserve 80
set clock_ports {core_clk cfg_clk}
# The registers that capture AXI4 inputs, or the clock gate above them, run on
# branches of their own ahead of the registers' mean. Sign-off derates the reference
# register's clock and theirs apart, so every ps earlier at the fast corner is worth
# about 1.05 ps of hold there for 1.5 ps of setup at slow, where a padding cell costs
# about twice its fast delay. The ECO stage trims each branch to this at slow on the
# routed top.
set clock_early_ports {m_axi_arready m_axi_rvalid m_axi_rid* m_axi_rresp* m_axi_rlast m_axi_rdata*
  m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid* m_axi_bresp*}
set clock_early 20.0
# Sign-off holds every port register within 5% of the period of the registers' mean at
# each corner (46.9 ps). A branch that waits behind a chain of delay cells leads by more
# at the fast corner than at slow, since a chain of cells gains on the tree's wires
# there. A clock gate's branch therefore takes its feed from the tree buffer within
# reach that needs the fewest delay cells, and neither the tree step nor the routed trim
# lets a register of a branch lead by more than the limit at slow or fast. The branches
# of ungated registers keep the nearest tap: fed as the gate's, they lose lead at the
# fast corner, where the ready inputs' hold is decided.
set clock_early_limit 40.0
set clock_early_reach 60.0
# ungated registers within one square of this side share a branch
set clock_early_group 40.0
set clock_early_buffer BUFx12f_ASAP7_75t_L
# the slices' trunk, from the west pin along the middle of the south strip to the
# centre, a buffer every 100 um; the register tree waits behind delay cells
set clock_trunk {{2.0 20.0} {100.0 20.0} {200.0 20.0} {{$w / 2} 20.0}}
set clock_trunk_buffer BUFx24_ASAP7_75t_L
# from the centre each side's arm to its branch has a repeater every 60 um at most
set clock_arm_step 60.0
set clock_leaf_buffer BUFx16f_ASAP7_75t_L
set clock_delay_buffer BUFx8_ASAP7_75t_L
# The tree's balance on placement estimates leaves the top's link registers this much
# after the slices' port registers. The routed trim of the ECO stage then reads the
# layout as sign-off extracts it and keeps no allowance (flow/eco.tcl).
set clock_link_allowance 1.0
set clock_trim_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
# the hold uncertainty in the constraints is the margin, and the memories' own 50 ps
# of hold makes every point of margin cost a cell on each of their inputs; the top
# keeps 6 ps, since sign-off reads the memory inputs' hold a few ps worse than repair
# before routing does
set hold_margin 6
# At plain tables the flow reads setup at most 5.6 ps better than sign-off on any path
# class of the top (slice links), and most classes worse.
set setup_margin 6
# hold cells may reach this share of the instances: every memory input and port needs some
set hold_buffer_percent 100
# Hold repair pads only the ends that miss the margin, and aims them at it: by default it
# also pads ends that meet the margin narrowly and aims past it, which leaves the hold
# paths through its cells 20 to 40 ps over the margin (scripts/cell_classes reads them).
set hold_pad_met_ends 0
# Scan hops across clock-gating branches, whose capture clock comes after the launch at
# FF, need hold cells; the chains keep each gate's flops together (flow/scan_stitch.tcl).
set scan_group_by_gate 1

# fill, of each threshold flavour, since the implant layers follow the cells
set fill_cells {}
foreach flavour {R L SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$flavour
  }
}

# routing
# no M3 or M4 below the core's south edge, where the power grid's via stacks to the
# bottom rails stand; the tracer found a signal wire there shorted to one. The
# blockage ends at the core's edge: 0.12 um further in, the first row's vias on M3
# touched it and the router left six markers.
set edge_blockages [list [list M3 bottom $core_space] [list M4 bottom $core_space]]

# the last hold misses after routing: a delay cell each, where setup can pay for it
# (one cell costs about 25 ps at the slow corner), one a path in each round. The stage
# reads the routed top as sign-off extracts it, for the slew repair, the clock trim and
# each round of hold cells, and picks the budgets' reference register at FF on it: the
# layout tool's own extraction reads the memories' and the AXI4 inputs' hold better than
# sign-off, and a register picked before the wires are read moves them further.
set eco_signoff_extraction 1
set eco_path_once 1
# On sign-off's extraction the stage reads the slew of the nets that it leaves unchanged
# within about 1.4% of sign-off's, so the margin is 2%. Nets that its later edits route
# again move by far more, so the repair runs again after the last edit.
set eco_slew_margin 2
# The routed clock trim picks the register tree's last delay cell and each slice's leaf
# buffer from these.
set eco_root_masters [concat $clock_delay_buffer $clock_trim_buffers]
set eco_leaf_masters {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# Each side's branch buffer is trimmed too: routed, the west arm's wires read slower than
# the east's, so the east slices' clock pins come ahead of the west ones by more than the
# leaf buffers alone can take up within the link port registers' 30 ps.
set eco_branch_masters {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set eco_delay_cell HB1xp67_ASAP7_75t_R
set eco_setup_floor 40
set eco_rounds 3
set eco_memory_hold 5
# Repair before routing pads the AXI4 inputs on estimates, and some end up with more
# hold than the routed top needs and less setup than the ports' aim of 10 ps. Their hold
# cells then take a faster master that keeps eco_port_hold.
set eco_recover_ports $clock_early_ports
set eco_recover_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}

# spare cells: groups on a grid (x and y pitch in um), and more at the control logic
set spare_pitch {100.0 25.0}
set spare_near {u_reg_file* 2 u_irq* 1 u_write_engine* 2 u_read_engine* 2}
set spare_macro_halo 2.0
set spare_row_min_width 20.0

# Settings first made for the 1.2 GHz grade (its design review, G1 to G4). Both grades
# use them, since the repaired slice's later tree leaves the top's AXI4 inputs short of
# setup at 1.0667 GHz as well.

# clock tree
# The register tree is built for its sinks alone: built with a look at the data paths,
# it trades skew for slack on some paths and leaves the links of the east slices too far
# apart for the routed trim.
set clock_tree_plain 1
# The repairs keep the clock gates out of their DC masters, whose enable needs about
# twice the setup time of the others' at slow (ICGx4DC_ASAP7_75t_R 110 ps against 49 ps
# of ICGx5_ASAP7_75t_L), which the ready inputs into the write ports' gates cannot pay.
set repair_dont_use {ICGx*DC_ASAP7_75t_*}

# The port budgets' reference register for setup is picked at slow, as sign-off's slow
# session picks it, and for hold at fast; one pick at fast reads setup at slow better
# than sign-off.
set port_setup_reference_corner slow

# global route
# the estimate reads the kit's extraction rules, so that hold repair pads the links and
# the memories' inputs for the routed top's clock and not for the estimate's
set global_route_rules 1

# eco and final
# Cells of paths with less than 12 ps of setup take the master of their function, drive
# and flavour that gives the most setup, SLVT only where every path through them keeps
# 11 ps of hold at the fast corner, and the final stage takes any SLVT cell under that
# hold back to LVT; the report holds SLVT to 10 ps on sign-off's extraction. The ports'
# aim is 10 ps, and the flow's session on the stage's layout reads the AXI4 inputs'
# setup up to about 1 ps better than sign-off, so the step and the recovery below aim
# 2 ps higher.
set eco_vt_setup 12.0
set vt_hold_floor 11.0
set vt_setup_floor 0.0
# The links into the slices whose data arrive at slow within eco_link_margin ps of the
# slices' budgets, counted from the slices' port registers' mean clock, take the same
# step (the clock, scan and test inputs have none), since the slices' views do not show
# the budgets. Repair, blind to them, uses delay cells as buffers on such links, so a
# delay cell on such a path may take a buffer's master here. The 1.2 GHz grade sets its
# own budgets.
set eco_link_budgets {out_ready 400.0 core_clk {} scan_* {} core_rst_n {} test_mode {} * 560.0}
set eco_link_margin 15.0
# the recovery aims at the ports' 10 ps with the same 2 ps
set eco_recover_setup 12.0
# The ports' hold aim is 3 ps. The stage reads sign-off's extraction, but its later edits
# and their routing move a port end's hold by up to about 1 ps, so it keeps 2 ps over the
# aim, as on the setup side.
set eco_port_hold 5
# A port's path short of the 40 ps that a delay cell costs takes a plain buffer, which
# costs about 18 ps of setup at SS, where it keeps 24 ps.
set eco_fine_delay_cell BUFx2_ASAP7_75t_R
set eco_fine_setup_floor 24.0

# A hold cell on an AXI4 input's path goes where it delays only the ends that need it:
# put ahead of logic that several ends share, it costs setup at ends that need no hold.
# On the routed top the ECO stage splits such cells, and sets the masters of the hold
# cells and registers on each AXI4 input path short of either aim for both
# (flow/port_hold.tcl): setup against the ports' 10 ps with the same 2 ps, hold against
# eco_port_hold. Before routing the paths are judged on estimates, which routing moves
# by more than the aims' margins.
set port_hold_ports $clock_early_ports
set port_hold_setup 12.0
set port_hold_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
