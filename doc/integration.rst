Integration
===========

Chartreuse-LZD is delivered as a hard block, ``lzd_top`` (609.660 x 304.830 um),
which holds four placements of the hardened slice ``lzd_slice``. The chip sees
two clocks, two resets, the two AXI4 masters, the register port, the interrupt
and the test ports, all on the west and south edges, and a supply grid whose
pins are the M9 straps. The hand-off package (``make handoff``, after ``make
signoff``) holds the views, layouts, constraints, parasitics and reports that
this document refers to. Its ``manifest.tsv`` gives every file's source, the
command that made it and its checksum.

The figures below come from run 011 (the release run of release 1.2, commit
06536b6): ``make signoff`` from synthesis to sign-off in a clean clone, with
the error interrupt's ECO on the routed top, then ``make handoff-eco`` on the
same build. The slice and its views are release 1.1's, byte for byte.

Package
-------

=================================== ==================================================================
file                                contents
=================================== ==================================================================
``lzd_top/lzd_top.gds``             the assembled top, each slice drawn once
``lzd_top/lzd_top.lef``             the top's abstract
``lzd_top/lzd_top_CORNER.lib``      the top's timing views, slow, typical and fast
``lzd_top/lzd_top.v``               the top's netlist with its scan chains
``lzd_top/lzd_top_CORNER.spef``     the top's parasitics from sign-off, SS, TT and FF
``lzd_top/lzd_top_MODE.sdc``        the top's constraints in ``func`` and ``shift``, self-contained
``lzd_top/lzd_top_MODE_clocks.tsv`` clock arrival at the top's registers and port registers per corner
``lzd_top/lzd_top_timing.tsv``      the views' port timing (the table under Timing views)
``lzd_top/axi_pin_order.csv``       the AXI4 pins along the south edge with layers and centres
``lzd_slice/...``                   the same for the slice: abstract, views, netlist, parasitics,
                                    constraints, clock figures and port timing
``lzd_slice/lzd_slice_budgets.tsv`` the slice's port budgets in both modes
``scan/scan_chains.tsv``            every chain with its ports, clock, length and end flops
``scan/LEVEL_chains.txt``           the order of every chain of a level, flop by flop
``reports/flat_timing/``            timing across both levels, ``func`` and ``shift`` at slow and fast
``reports/ir/LEVEL/``               each level's static drop from sign-off
``reports/ir_sum.txt``              the top's drop at each slice's pins plus the slice's own
``doc/``                            this document and *Interface*
=================================== ==================================================================

The constraints that the project signs off with count the port budgets from
the mean clock arrival at the level's registers through procedures of the
sign-off command, which the chip team does not have. The hand-off constraints
are written from a timing session of the routed level with sign-off's
parasitics at all three corners, so every
port delay is a number counted from the clock pin of one register, named with
``-reference_pin``. That register is the one nearest the mean at every corner.
A comment at the head of each file gives its clock arrival and the mean at
each corner, and ``LEVEL_MODE_clocks.tsv`` gives the same figures with the
spread over the port registers.

The kit has one set of extraction rules, so sign-off's SS, TT and FF
parasitics of a level are the same file (run 011). The corners differ in the
cells' views only.

Clocks
------

============ ========== ========= ================================================================
clock        ``func``   ``shift`` reaches
============ ========== ========= ================================================================
``core_clk`` 937.5 ps   10 ns     the slices, engines, dispatcher, AXI4 port registers and ``irq``
``cfg_clk``  4.0 ns     10 ns     the register port and register file
============ ========== ========= ================================================================

The clocks are asynchronous to each other. Uncertainty is 28 ps for setup and
10 ps for hold in every mode. The block is built at the slow corner (SS,
0.63 V, 100 C).

The chip's tree must deliver each clock to the block's pin so that the
block's port registers see the same edge as the chip's registers at the other
end of each port. The insertion delay from the pin, midway between early and
late arrival, is (ps):

============ ======= =================== ===============================
clock        corner  mean, all registers port registers, mean (range)
============ ======= =================== ===============================
``core_clk`` SS      538.5               535.8 (530.6 to 547.7)
``core_clk`` TT      415.9               412.9 (407.4 to 421.7)
``core_clk`` FF      345.6               342.5 (335.8 to 349.0)
``cfg_clk``  SS      234.0               234.7 (233.4 to 237.3)
``cfg_clk``  TT      179.2               179.2 (177.8 to 182.0)
``cfg_clk``  FF      148.4               147.7 (146.2 to 150.6)
============ ======= =================== ===============================

The means are from the hand-off timing session on run 011's edited top with
its sign-off parasitics (``lzd_top/lzd_top_func_clocks.tsv``); sign-off gives
the same 538.5 ps for all registers at SS. The port registers are the 658
flops on paths to and from the AXI4 ports and ``irq`` (``core_clk``) and the
184 of the register port (``cfg_clk``). The 657 AXI4 port registers alone
have a mean of 535.74 ps at SS and 342.48 ps at FF in the flat timing's clock
figures. The skew over all of the top's ``core_clk`` registers is 32.1 ps in
sign-off. Run 008's tree was 22 ps shallower (515.8 ps at SS): the slices'
clock now passes repeaters on the trunk's arms, and the top's registers wait
for it (``runs/009-link-clock.rst``).

Sign-off held the registers on port paths within 11.7 ps of the mean at SS
(``core_clk``) and 3.3 ps (``cfg_clk``), against 46.9 ps and 200 ps. The AXI4
port registers take an early branch of the tree at the centre of the die.

Inside the block, each slice's clock pin is balanced against the slice's own
insertion delay (233.6 ps at SS, 177.4 ps at TT, 146.0 ps at FF in the
slice's sign-off, skew 30.1 ps). The chip sees only the top's pins.

Resets
------

================ ========== ================================================================
reset            domain     behaviour
================ ========== ================================================================
``core_rst_n``   core_clk   slices, engines, both crossing queues and the AXI4 interfaces
                            (ARESETn of both)
``cfg_rst_n``    cfg_clk    register file and both crossing queues; chunks already on
                            slices run to their end
================ ========== ================================================================

Each reset is active low. It asserts asynchronously and is released through
a two-stage synchronizer in its own domain, so its release needs no timing
against either clock. Every handshake output of the domain falls within one
period of its clock after the reset reaches the pin, and never through a clock
edge, so the fabric and the register port see no transfer while the logic
behind them is in reset.

A reset must stay asserted for at least 32 ns, which is 8 ``cfg_clk`` and 34
``core_clk`` cycles. Either reset may be asserted alone, with the effects
that *Interface* (Resets) gives. The constraints bound each raw reset to one
period of its own clock (937.5 ps and 4.0 ns), with no hold check.

In run 011's sign-off the AXI4 valid and ready outputs fall 589.9 ps after
``core_rst_n`` at SS and 291.3 ps at FF (``m_axi_wvalid``), against one period
(937.5 ps) at the pin. ``reg_ack`` falls 739.0 ps after ``cfg_rst_n`` at SS
and 364.6 ps at FF, against 4.0 ns (run 010; not measured again on the edited
top); that figure comes from a timing session on
the hand-off netlist, constraints and parasitics, which reads the AXI4 fall
within 0.2 ps of sign-off.

AXI4 ports
----------

Both masters are 256 bits wide with 40-bit addresses, as *Interface* (AXI4
master) describes. Every AXI4 port has 610 ps input and output delay on
``core_clk``, counted from the mean clock arrival at the top's registers,
which the hand-off constraints' reference register stands for. The block
keeps 937.5 - 610 - 28 = 299.5 ps, in which the port
flops at the south edge reach the pins through their buffers alone, and the
valid and ready outputs through the reset gate.

The 610 ps belong to the fabric. For an input they cover the fabric's clock
to output at its own register and the wire to the pin. For an output they
cover the wire from the pin and the setup of the fabric's register. The
fabric must
therefore register every AXI4 signal at its own port, on a clock balanced to
the block's port registers (above). The minimum input and output delays are
0, so the block meets hold on its side without delay from the fabric's wires.

The 704 AXI4 pins stand on M5 along the south edge, from x = 254.220 to
355.452 um, in the order AR, R, AW, W, B (each channel's valid and ready
first, data last). ``lzd_top/axi_pin_order.csv`` gives every pin's position,
direction, layer and centre, from the placed top.

Register port and interrupt
---------------------------

The register port has 1.8 ns input and output delay on ``cfg_clk``. Its
transfer rules are in *Interface* (Register port). ``irq`` is registered on
``core_clk`` and has 420 ps output delay on it. An interrupt controller on
another clock must synchronize it. From release 1.2 on, ``irq`` also rises for
a dropped PUSH or a core reset when CTRL[1] (ERR_IRQ_EN) is set (*Interface*,
Interrupt). ``irq`` is a level: a single CTRL write that clears IRQ_EN and
sets ERR_IRQ_EN while both terms hold drops it for up to one ``cfg_clk``
cycle, which an edge-sensitive input counts as a second interrupt, so software
sets the new enable in a write of its own first. The pins stand on M4 on the
west edge, from 2.0 to 12.0 um above the die's south edge, south to north:
``core_clk``, ``core_rst_n``, ``irq``, ``cfg_clk``, ``cfg_rst_n``,
``reg_req``, ``reg_we``, ``reg_ack``, ``reg_addr``, ``reg_wdata``,
``reg_rdata``.

Scan and test
-------------

The block has 88 chains on ``scan_in[87:0]`` and ``scan_out[87:0]``, on M4 on
the west edge from 13.0 to 39.0 um, after ``test_mode`` and ``scan_en``.

============= ========================== ============= =================
ports         chains                     clock         flops (run 011)
============= ========================== ============= =================
0 to 63       chain *i* of slice *s* on  ``core_clk``  594 or 595 each
              port 16\ *s* + *i*
64 to 83      the top's                  ``core_clk``  516 to 518 each
84 to 87      the top's                  ``cfg_clk``   311 to 313 each
============= ========================== ============= =================

``scan/scan_chains.tsv`` lists every chain with its length and its first and
last flop, and checks each chain's clock against the shift constraints. Run
011 shifted all 88 chains of the edited top, 49,617 flops, the longest 595,
in 2,560 cycles.
Every flop passes on its inverted output, so a bit leaves a chain with an odd
number of flops complemented. The synchronizers' flops are on no chain.

In ``shift`` both clocks run at 10 ns, and every port of the top has 4.0 ns
input or output delay from the chip. The controls are used in this order:

#. ``test_mode`` goes to 1 and stays there for the whole test. Each domain's
   reset then comes straight from its pin, bypassing the synchronizer.
#. The resets are held steady while the chains shift.
#. ``scan_en`` goes to 1 to shift. It also opens every clock gate.
#. ``scan_en`` goes to 0 for capture. It changes only while the clocks are
   held.
#. After the test, ``test_mode`` goes to 0 and both resets are asserted for
   their minimum length before functional use, because the flops hold the
   last pattern.

In ``func``, ``test_mode`` and ``scan_en`` are 0.

Power
-----

The supply pins are the top's vertical M9 straps, 1.6 um wide, VDD and VSS
alternating every 25 um (each rail's straps 50 um apart) over the die's
height. M8 carries 1.6 um straps under them, a VDD and VSS pair every
12.5 um. M8 and M9 carry only the grid. Sign-off assumes a bump on every M9 strap in 12 rows 25 um
apart, centred on the die's height (bump centres at y = 14.915 + 25 *k* um),
so 144 VDD bumps (x = 13.58 + 50 *k* um) and 144 VSS bumps (x = 38.58 + 50
*k* um). Each bump pad is 16 um wide and feeds its strap at five points 4 um
apart. These places are those of runs 010 and 011, for the outline above, and
``signoff/lzd_top.bumps.toml`` gives every feed point. The chip's bump array
must match them, or the drop figures no longer hold.

============================= ================================= ==========
figure                        value                             source
============================= ================================= ==========
static drop, top              1.87% (13.10 mV) VSS, 1.78%       run 011
                              (12.5 mV) VDD (limit 2.0%)
static drop, slice            0.27% (1.91 mV) VDD, 0.26%        run 011
                              (1.81 mV) VSS (limit 1.0%)
drop summed at a slice's pins 2.13% worst, VSS at slice 0       run 011
                              (limit 3%)
power at TT, workload, block  260.2 mW, of which 244.8 mW in    run 011
                              the slices and memories
power at TT, workload, slice  54.5 mW, of which 42.9 mW in its  run 011
                              memories
============================= ================================= ==========

The top's sign-off figure is the whole block's. It counts each of the four
slices at the 54.5 mW of the slice's own sign-off (218.0 mW together), the
top's four memories at 26.8 mW and the top's own logic, clock tree and flops
at 15.4 mW. The slice's figure comes from the activity of slice 0 in the
top's testbench on the same workload, so slices 1 to 3 are counted at slice
0's activity rather than their own. Memory power is an estimate at both
levels, because sign-off takes each memory's Liberty power and adds a fixed
figure per memory from the sign-off settings (3.5 mW for each of the top's,
0.6 to 2.0 mW for the slice's). The top's static drop analysis draws the same
260.2 mW, the slices' share included.

Slices
------

========================== ======================== ==============
instance                   origin (die, um)         orientation
========================== ======================== ==============
``g_slice[0].u_slice``     (1.104, 46.704)          R0
``g_slice[1].u_slice``     (132.336, 46.704)        R0
``g_slice[2].u_slice``     (358.152, 46.704)        MY
``g_slice[3].u_slice``     (489.288, 46.704)        MY
========================== ======================== ==============

Each slice is 119.232 x 257.040 um (run 010, as in run 008). The two mirrored slices turn
their output side toward the centre column. One abstract, one set of views and
one set of port budgets serve all four placements.

The slice's port budgets are the delays outside the slice, in ps from the
clock arrival at its reference register, as its hand-off constraints give
them (``scripts/handoff/budget_table.py``):

============ === ======== ======== ========= =========
port         dir func max func min shift max shift min
============ === ======== ======== ========= =========
cmd_dst_len  in  560      0        4000      0
cmd_src_addr in  560      0        4000      0
cmd_src_len  in  560      0        4000      0
cmd_valid    in  560      0        4000      0
core_rst_n   in  -        -        5200      0
done_ready   in  560      0        4000      0
fetch_ready  in  560      0        4000      0
in_data      in  560      0        4000      0
in_error     in  560      0        4000      0
in_stream    in  560      0        4000      0
in_valid     in  560      0        4000      0
out_ready    in  400      0        4000      0
scan_in      in  560      0        5200      0
cmd_ready    out 560      0        4000      0
done_bytes   out 560      0        4000      0
done_status  out 560      0        4000      0
done_valid   out 560      0        4000      0
fetch_block  out 560      0        4000      0
fetch_stream out 560      0        4000      0
fetch_valid  out 560      0        4000      0
in_ready     out 560      0        4000      0
out_data     out 560      0        4000      0
out_valid    out 560      0        4000      0
scan_out     out 560      0        5200      0
============ === ======== ======== ========= =========

In ``func``, ``core_rst_n`` is bounded to one period (937.5 ps) from the pin,
with no hold check. In ``shift`` it is timed as data, and its 5.2 ns and that
of the chains count the chip's 4.0 ns and the top's 1.2 ns together. The
slice's 413 port registers see the clock 231.3 ps after its pin at SS on
average (228.2 to 237.8 ps), 175.6 ps at TT and 144.3 ps at FF, against a
mean of 233.6, 177.4 and 146.0 ps over all its registers (the routed slice
of runs 008 and 010, which are the same, with its sign-off parasitics,
``lzd_slice/lzd_slice_func_clocks.tsv``). These figures take the clock at the
pin as sign-off's constraints give it. The slice's views are written on the
layout's own extraction, which puts the same registers at 220.6, 167.7 and
137.9 ps for a sharp edge at the pin and at 232.1, 177.7 and 145.8 ps for a
40 ps ramp; the top's tree reads them at the slew that it gives the pin.

Keep-out
--------

The top's abstract blocks M1 to M9 over the whole outline. The chip must route
nothing over the block, and lands only its bumps on the M9 straps. Signal
pins are on M4 (west edge) and M5 (south edge) at the die's boundary and are
reached from outside the outline on the same layer.

Timing views
------------

The views are written from the routed levels with their extracted parasitics,
one corner a session, with plain timing and the constraints' layout mode
(``func`` with ``scan_en`` free). Each view holds the clock's insertion delay
from its pin (``min_clock_tree_path`` and ``max_clock_tree_path``). Setup and
hold count to the edge at the block's clock pin, and the clock to output from
it, so they already hold that insertion delay. The tables give the worst bit
of each port group (the earliest for the minimum clock to output) at 20 ps
transition on data and clock pins and 10 fF on each output, in ps. The top's
view also holds the combinational arcs from each reset to the handshake
outputs that it clears (``core_rst_n`` to the AXI4 valid and ready outputs,
``cfg_rst_n`` to ``reg_ack``), given as "from an input, max". The tables are
written by ``scripts/handoff/liberty_table.py`` from run 011's views of both
levels; the slice's views are byte for byte those of runs 008 and 010.

Slice:

================== ==================== ===== ===== =====
port               timing               SS    TT    FF
================== ==================== ===== ===== =====
core_clk           insertion, min       178.5 135.4 110.2
core_clk           insertion, max       254.5 193.3 158.6
cmd_dst_len (in)   setup                -2.2  -26.1 -35.8
cmd_dst_len (in)   hold                 111.1 100.5 93.4
cmd_ready (out)    clock to output, min 388.1 288.6 229.4
cmd_ready (out)    clock to output, max 425.6 309.4 248.1
cmd_src_addr (in)  setup                6.4   -20.7 -31.9
cmd_src_addr (in)  hold                 115.5 103.6 95.8
cmd_src_len (in)   setup                4.3   -21.8 -32.9
cmd_src_len (in)   hold                 114.7 102.9 94.9
cmd_valid (in)     setup                45.4  6.3   -11.8
cmd_valid (in)     hold                 108.2 96.2  90.4
core_rst_n (in)    setup                -4.3  -23.6 -33.2
core_rst_n (in)    hold                 109.2 97.4  89.3
done_bytes (out)   clock to output, min 334.6 249.7 200.2
done_bytes (out)   clock to output, max 396.8 288.0 226.4
done_ready (in)    setup                16.0  -9.6  -22.5
done_ready (in)    hold                 101.1 90.7  85.0
done_status (out)  clock to output, min 357.2 264.5 210.7
done_status (out)  clock to output, max 393.3 286.0 225.0
done_valid (out)   clock to output, min 382.1 281.6 223.1
done_valid (out)   clock to output, max 416.0 306.3 244.8
fetch_block (out)  clock to output, min 351.5 259.6 206.7
fetch_block (out)  clock to output, max 433.4 311.8 242.7
fetch_ready (in)   setup                8.0   -20.6 -31.2
fetch_ready (in)   hold                 87.6  85.5  84.1
fetch_stream (out) clock to output, min 383.0 281.9 223.1
fetch_stream (out) clock to output, max 419.7 303.1 236.5
fetch_valid (out)  clock to output, min 380.8 279.1 220.5
fetch_valid (out)  clock to output, max 426.9 315.8 252.9
in_data (in)       setup                25.7  -9.4  -24.6
in_data (in)       hold                 128.4 109.0 99.0
in_error (in)      setup                4.5   -20.1 -30.2
in_error (in)      hold                 87.8  83.5  80.9
in_ready (out)     clock to output, min 340.9 255.3 204.1
in_ready (out)     clock to output, max 412.3 306.1 245.8
in_stream (in)     setup                9.5   -16.1 -27.4
in_stream (in)     hold                 112.9 100.2 92.5
in_valid (in)      setup                -9.9  -24.0 -26.2
in_valid (in)      hold                 118.2 103.0 94.3
out_data (out)     clock to output, min 331.0 243.5 192.4
out_data (out)     clock to output, max 452.9 324.6 251.6
out_ready (in)     setup                132.3 91.5  77.2
out_ready (in)     hold                 106.3 78.7  65.9
out_valid (out)    clock to output, min 358.4 266.0 212.4
out_valid (out)    clock to output, max 417.5 309.9 248.2
scan_en (in)       setup                442.6 300.9 241.7
scan_en (in)       hold                 121.0 96.8  83.9
scan_in (in)       setup                7.5   -19.2 -33.5
scan_in (in)       hold                 167.7 126.6 106.9
scan_out (out)     clock to output, min 368.3 272.9 212.4
scan_out (out)     clock to output, max 428.8 311.6 244.2
test_mode (in)     untimed
================== ==================== ===== ===== =====

Top:

=============== ==================== ====== ====== ======
port            timing               SS     TT     FF
=============== ==================== ====== ====== ======
core_clk        insertion, min       460.1  358.6  299.0
core_clk        insertion, max       553.9  437.0  368.0
cfg_clk         insertion, min       217.6  166.9  137.3
cfg_clk         insertion, max       235.9  183.4  153.1
core_rst_n (in) setup                616.3  364.0  236.0
core_rst_n (in) hold                 291.5  252.4  227.0
cfg_rst_n (in)  setup                701.3  448.5  310.7
cfg_rst_n (in)  hold                 92.9   116.6  126.4
reg_* (in)      setup                637.1  410.8  285.2
reg_* (in)      hold                 130.1  105.8  91.0
reg_* (out)     clock to output, min 529.0  378.6  291.4
reg_* (out)     clock to output, max 694.8  486.3  370.6
reg_* (out)     from an input, max   714.6  477.1  346.1
irq (out)       clock to output, min 747.9  559.5  450.4
irq (out)       clock to output, max 792.2  588.4  471.3
m_axi_ar* (in)  setup                -265.3 -220.1 -195.2
m_axi_ar* (in)  hold                 429.8  344.3  294.4
m_axi_ar* (out) clock to output, min 638.8  483.0  392.3
m_axi_ar* (out) clock to output, max 707.6  529.4  427.5
m_axi_ar* (out) from an input, max   551.9  375.1  275.6
m_axi_r* (in)   setup                -268.8 -227.8 -199.9
m_axi_r* (in)   hold                 425.3  338.1  291.5
m_axi_r* (out)  clock to output, min 663.0  497.2  401.5
m_axi_r* (out)  clock to output, max 702.5  525.6  424.4
m_axi_r* (out)  from an input, max   546.8  371.3  272.7
m_axi_aw* (in)  setup                -266.5 -224.1 -196.4
m_axi_aw* (in)  hold                 440.4  346.0  292.9
m_axi_aw* (out) clock to output, min 643.2  486.1  395.0
m_axi_aw* (out) clock to output, max 739.4  543.0  430.5
m_axi_aw* (out) from an input, max   553.7  377.2  278.1
m_axi_w* (in)   setup                -271.0 -220.6 -192.4
m_axi_w* (in)   hold                 436.1  345.0  292.6
m_axi_w* (out)  clock to output, min 594.0  456.5  377.1
m_axi_w* (out)  clock to output, max 724.9  540.3  434.8
m_axi_w* (out)  from an input, max   569.2  386.0  283.5
m_axi_b* (in)   setup                -271.0 -231.8 -203.4
m_axi_b* (in)   hold                 400.0  324.0  278.2
m_axi_b* (out)  clock to output, min 654.3  493.3  400.8
m_axi_b* (out)  clock to output, max 713.0  534.4  431.9
m_axi_b* (out)  from an input, max   557.4  380.2  280.5
scan_en (in)    setup                557.0  373.8  292.5
scan_en (in)    hold                 395.4  311.8  266.1
test_mode (in)  untimed              -      -      -
scan_in (in)    setup                307.9  149.9  68.0
scan_in (in)    hold                 381.2  302.5  264.7
scan_out (out)  clock to output, min 527.9  378.9  292.2
scan_out (out)  clock to output, max 1446.0 1013.1 774.1
=============== ==================== ====== ====== ======

Open items
----------

In run 011 the slice signs off, and the edited top passes every sign-off
check but the DRC row below. Both levels meet setup and hold (the top by
6.8 ps of setup at SS and 6.3 ps of hold at FF), timing across both levels
passes in all four sessions, the link port registers of every placement lie
within 24.8 ps of each other at both corners, and the slice's utilization
after routing is 54.10%. One item is open:

=========================== =====================================================
item                        figure (run 011)
=========================== =====================================================
top DRC, rule M4.W.3        8,553 markers in the 379 of 1,891 windows that the
                            deck ran on, all within the slices' 40 memories
                            (``make block-drc``). They are the via pads on the
                            memories' M4 supply pins, which stand alone because
                            the sign-off command's DRC of the top leaves out
                            the memories inside the slices. The slice's own
                            DRC passes.
=========================== =====================================================
