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

The figures below come from run 008 (the release run, commit 88bd26d): ``make
signoff`` on both levels from synthesis to sign-off in a clean clone, then
``make handoff`` on the same build.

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
parasitics of a level are the same file (run 008). The corners differ in the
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
``core_clk`` SS      515.8               513.1 (508.6 to 525.5)
``core_clk`` TT      399.2               396.3 (391.2 to 405.4)
``core_clk`` FF      332.5               329.4 (323.2 to 336.3)
``cfg_clk``  SS      234.6               235.2 (233.4 to 237.7)
``cfg_clk``  TT      179.5               179.2 (177.6 to 182.1)
``cfg_clk``  FF      148.4               147.5 (145.9 to 150.4)
============ ======= =================== ===============================

The means are run 008's sign-off figures. The port registers are the 658
flops on paths to and from the AXI4 ports and ``irq`` (``core_clk``) and the
183 of the register port (``cfg_clk``), from the hand-off timing session on
run 008's routed top with its sign-off parasitics
(``lzd_top/lzd_top_func_clocks.tsv``). The 657 AXI4 port registers alone
have a mean of 513.06 ps at SS and 329.42 ps at FF in the flat timing's clock
figures. The skew over all of the top's ``core_clk`` registers is 29.7 ps in
sign-off (29.6 ps at SS over its 10,347 flops in the flat timing).

Sign-off held the registers on port paths within 10.4 ps of the mean at SS
(``core_clk``) and 3.1 ps (``cfg_clk``), against 46.9 ps and 200 ps. The AXI4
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

In run 008's sign-off the AXI4 valid and ready outputs fall 559.6 ps after
``core_rst_n`` at SS and 278.0 ps at FF, against one period (937.5 ps) at the
pin. ``reg_ack`` falls 911.3 ps after ``cfg_rst_n`` at SS and 444.0 ps at FF,
against 4.0 ns.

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
another clock must synchronize it. The pins stand on M4 on the west edge,
from 2.0 to 12.0 um above the die's south edge, south to north: ``core_clk``,
``core_rst_n``, ``irq``, ``cfg_clk``, ``cfg_rst_n``, ``reg_req``, ``reg_we``,
``reg_ack``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``.

Scan and test
-------------

The block has 88 chains on ``scan_in[87:0]`` and ``scan_out[87:0]``, on M4 on
the west edge from 13.0 to 39.0 um, after ``test_mode`` and ``scan_en``.

============= ========================== ============= =================
ports         chains                     clock         flops (run 008)
============= ========================== ============= =================
0 to 63       chain *i* of slice *s* on  ``core_clk``  594 or 595 each
              port 16\ *s* + *i*
64 to 83      the top's                  ``core_clk``  516 or 517 each
84 to 87      the top's                  ``cfg_clk``   311 or 312 each
============= ========================== ============= =================

``scan/scan_chains.tsv`` lists every chain with its length and its first and
last flop, and checks each chain's clock against the shift constraints. Run
008 shifted all 88 chains of the routed top, 49,614 flops, the longest 595,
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
apart. These places are run 008's, for the outline above, and
``signoff/lzd_top.bumps.toml`` gives every feed point. The chip's bump array
must match them, or the drop figures no longer hold.

============================= ================================= ==========
figure                        value                             source
============================= ================================= ==========
static drop, top              1.87% (13.10 mV) VSS, 1.78%       run 008
                              (12.5 mV) VDD (limit 2.0%)
static drop, slice            0.27% (1.91 mV) VDD, 0.26%        run 008
                              (1.81 mV) VSS (limit 1.0%)
drop summed at a slice's pins 2.13% worst, VSS at slice 0       run 008
                              (limit 3%)
power at TT, workload, block  260.1 mW, of which 244.8 mW in    run 008
                              the slices and memories
power at TT, workload, slice  54.5 mW, of which 42.9 mW in its  run 008
                              memories
============================= ================================= ==========

The top's sign-off figure is the whole block's. It counts each of the four
slices at the 54.5 mW of the slice's own sign-off (218.0 mW together), the
top's four memories at 26.8 mW and the top's own logic, clock tree and flops
at 15.3 mW. The slice's figure comes from the activity of slice 0 in the
top's testbench on the same workload, so slices 1 to 3 are counted at slice
0's activity rather than their own. Memory power is an estimate at both
levels, because sign-off takes each memory's Liberty power and adds a fixed
figure per memory from the sign-off settings (3.5 mW for each of the top's,
0.6 to 2.0 mW for the slice's). The top's static drop analysis draws the same
260.1 mW, the slices' share included.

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

Each slice is 119.232 x 257.040 um (run 008). The two mirrored slices turn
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
mean of 233.6, 177.4 and 146.0 ps over all its registers (run 008's routed
slice with its sign-off parasitics, ``lzd_slice/lzd_slice_func_clocks.tsv``).
The slice's views are written on the layout's own extraction, which puts the
same registers at 220.6, 167.7 and 137.9 ps.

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
written by ``scripts/handoff/liberty_table.py`` from run 008's views of both
levels, in the script's version of commit e94a87c, because the version of
commit 88bd26d stops on those arcs.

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
core_clk        insertion, min       431.1  339.6  285.7
core_clk        insertion, max       541.9  431.3  365.9
cfg_clk         insertion, min       216.6  166.2  136.8
cfg_clk         insertion, max       234.6  181.6  151.5
core_rst_n (in) setup                602.8  375.3  248.3
core_rst_n (in) hold                 267.6  231.0  208.8
cfg_rst_n (in)  setup                898.2  575.2  399.1
cfg_rst_n (in)  hold                 -102.2 -11.9  34.4
reg_* (in)      setup                686.0  441.3  306.1
reg_* (in)      hold                 84.1   76.2   70.7
reg_* (out)     clock to output, min 561.2  400.3  306.5
reg_* (out)     clock to output, max 704.6  488.9  369.2
reg_* (out)     from an input, max   881.8  591.3  430.3
irq (out)       clock to output, min 712.4  537.5  435.8
irq (out)       clock to output, max 753.5  562.0  452.4
m_axi_ar* (in)  setup                -239.1 -202.9 -176.3
m_axi_ar* (in)  hold                 403.7  320.9  274.2
m_axi_ar* (out) clock to output, min 600.5  456.9  373.7
m_axi_ar* (out) clock to output, max 686.8  514.1  415.0
m_axi_ar* (out) from an input, max   516.3  352.7  260.2
m_axi_r* (in)   setup                -233.9 -202.3 -179.4
m_axi_r* (in)   hold                 392.1  311.5  268.3
m_axi_r* (out)  clock to output, min 623.8  470.9  383.2
m_axi_r* (out)  clock to output, max 710.1  529.3  425.8
m_axi_r* (out)  from an input, max   539.6  367.8  271.0
m_axi_aw* (in)  setup                -237.8 -203.7 -181.2
m_axi_aw* (in)  hold                 414.4  326.0  277.3
m_axi_aw* (out) clock to output, min 593.4  450.0  365.6
m_axi_aw* (out) clock to output, max 697.3  515.7  415.3
m_axi_aw* (out) from an input, max   514.6  352.2  260.5
m_axi_w* (in)   setup                -238.4 -202.2 -178.1
m_axi_w* (in)   hold                 405.4  322.7  271.5
m_axi_w* (out)  clock to output, min 578.2  444.3  366.3
m_axi_w* (out)  clock to output, max 683.5  512.6  414.6
m_axi_w* (out)  from an input, max   513.0  351.2  259.8
m_axi_b* (in)   setup                -238.5 -205.2 -184.3
m_axi_b* (in)   hold                 376.9  304.8  261.9
m_axi_b* (out)  clock to output, min 618.1  469.7  382.4
m_axi_b* (out)  clock to output, max 695.9  521.9  421.9
m_axi_b* (out)  from an input, max   525.4  360.5  267.1
scan_en (in)    setup                624.7  420.7  330.7
scan_en (in)    hold                 361.7  291.5  253.1
test_mode (in)  untimed
scan_in (in)    setup                301.0  151.6  76.2
scan_in (in)    hold                 355.8  284.8  248.0
scan_out (out)  clock to output, min 518.4  373.0  288.9
scan_out (out)  clock to output, max 1427.9 1009.5 780.7
=============== ==================== ====== ====== ======

Open items
----------

In run 008 the slice signs off, and the top passes every sign-off check but
the DRC row below. Both levels meet setup and hold (the top by 3.2 ps of
setup at SS and 6.2 ps of hold at FF), timing across both levels passes in all
four sessions, and the slice's utilization after routing is 54.10%. Two items
are open:

=========================== =====================================================
item                        figure (run 008)
=========================== =====================================================
top DRC, rule M4.W.3        8,564 markers in the 379 of 1,891 windows that the
                            deck ran on, all within the slices' 40 memories
                            (``make block-drc``). They are the via pads on the
                            memories' M4 supply pins, which stand alone because
                            the sign-off command's DRC of the top leaves out
                            the memories inside the slices. The slice's own
                            DRC passes.
link port registers, top    slices 0 and 1 at FF, 30.84 and 32.89 ps apart
and slice                   against 30 ps. The other six figures (all four
                            slices at SS, slices 2 and 3 at FF) are 14.1 to
                            26.7 ps.
=========================== =====================================================
