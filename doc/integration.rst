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

The figures below come from run 012 (the release run of release 1.3, commit
33ca41e): ``make signoff`` from synthesis to sign-off in a clean clone, the
top laid out by the full flow from the patched design (the error interrupt of
release 1.2 included), then ``make handoff``. The build of dev run 012g, whose
routed DEFs equal run 012's byte for byte, gave the hand-off session's figures
where a line says so. The slice and its views are release 1.2's (and 1.1's),
byte for byte.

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
parasitics of a level are the same file (run 012). The corners differ in the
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
``core_clk`` SS      552.2               541.8 (537.0 to 564.0)
``core_clk`` TT      424.3               416.4 (411.8 to 435.9)
``core_clk`` FF      351.3               344.4 (339.6 to 362.0)
``cfg_clk``  SS      222.3               222.3 (216.9 to 225.8)
``cfg_clk``  TT      169.7               168.7 (164.1 to 172.6)
``cfg_clk``  FF      140.2               138.5 (134.2 to 142.5)
============ ======= =================== ===============================

The means are from the hand-off timing session on the routed top of run 012
with its sign-off parasitics (``lzd_top/lzd_top_func_clocks.tsv``). The port
registers are the 658 flops on paths to and from the AXI4 ports and ``irq``
(``core_clk``) and the 184 of the register port (``cfg_clk``). The 657 AXI4
port registers alone have a mean of 541.71 ps at SS and 344.38 ps at FF in
the flat timing's clock figures, and lie 15.68 ps apart at SS. The top's
``core_clk`` registers arrive from 535.5 to 581.5 ps at SS in those figures.
Release 1.2's tree was 14 ps shallower (538.5 ps at SS): the top's tree is
new in release 1.3, and its link registers now wait 1.0 ps after the slices'
port registers, not 6 (``runs/012-area-recovery.rst``).

Sign-off held the registers on port paths within 15.3 ps of the mean at SS
(``core_clk``) and 5.4 ps (``cfg_clk``), against 46.9 ps and 200 ps.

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

In run 012's sign-off the AXI4 valid and ready outputs fall 616.3 ps after
``core_rst_n`` at SS (``m_axi_wvalid``) and 311.1 ps at FF (``m_axi_bready``),
against one period (937.5 ps) at the pin. ``reg_ack`` falls 923.9 ps after
``cfg_rst_n`` at SS and 447.9 ps at FF, against 4.0 ns; that figure comes from
a timing session on the hand-off netlist, constraints and parasitics (dev run
012g's package, whose files equal run 012's), which reads the AXI4 falls as
sign-off does (616.33 and 311.14 ps).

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
ports         chains                     clock         flops (run 012)
============= ========================== ============= =================
0 to 63       chain *i* of slice *s* on  ``core_clk``  594 or 595 each
              port 16\ *s* + *i*
64 to 83      the top's                  ``core_clk``  516 or 517 each
84 to 87      the top's                  ``cfg_clk``   311 or 312 each
============= ========================== ============= =================

``scan/scan_chains.tsv`` lists every chain with its length and its first and
last flop, and checks each chain's clock against the shift constraints. The
top's chains keep each clock gate's flops together (release 1.3). Run 012
shifted all 88 chains of the top, 49,617 flops, the longest 595, in 2,560
cycles.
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
apart. These places are those of runs 010 to 012, for the outline above, and
``signoff/lzd_top.bumps.toml`` gives every feed point. The chip's bump array
must match them, or the drop figures no longer hold.

============================= ================================= ==========
figure                        value                             source
============================= ================================= ==========
static drop, top              1.87% (13.1 mV) VSS, 1.78%        run 012
                              (12.5 mV) VDD (limit 2.0%)
static drop, slice            0.27% (1.91 mV) VDD, 0.26%        run 012
                              (1.81 mV) VSS (limit 1.0%)
drop summed at a slice's pins 2.13% worst, VSS at slice 0       run 012
                              (limit 3%)
power at TT, workload, block  259.4 mW, of which 244.8 mW in    run 012
                              the slices and memories
power at TT, workload, slice  54.5 mW, of which 42.9 mW in its  run 012
                              memories
============================= ================================= ==========

The top's sign-off figure is the whole block's. It counts each of the four
slices at the 54.5 mW of the slice's own sign-off (218.0 mW together), the
top's four memories at 26.8 mW and the top's own logic, clock tree and flops
at 14.6 mW (15.4 mW in release 1.2, whose top held 6,917 more hold and repair
cells). The slice's figure comes from the activity of slice 0 in the
top's testbench on the same workload, so slices 1 to 3 are counted at slice
0's activity rather than their own. Memory power is an estimate at both
levels, because sign-off takes each memory's Liberty power and adds a fixed
figure per memory from the sign-off settings (3.5 mW for each of the top's,
0.6 to 2.0 mW for the slice's). The top's static drop analysis draws the same
259.4 mW, the slices' share included.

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
written by ``scripts/handoff/liberty_table.py`` from run 012's views of both
levels (dev run 012g's package); the slice's views are byte for byte those of
runs 008, 010 and 011.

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
core_clk        insertion, min       467.0  364.1  303.6
core_clk        insertion, max       582.7  461.8  390.4
cfg_clk         insertion, min       201.6  155.0  127.7
cfg_clk         insertion, max       222.5  172.2  143.7
core_rst_n (in) setup                664.7  405.3  276.2
core_rst_n (in) hold                 324.6  281.6  254.0
cfg_rst_n (in)  setup                868.9  555.5  388.7
cfg_rst_n (in)  hold                 -48.5  26.3   64.2
reg_* (in)      setup                598.4  384.1  267.5
reg_* (in)      hold                 116.8  94.7   83.5
reg_* (out)     clock to output, min 518.2  367.4  280.8
reg_* (out)     clock to output, max 743.8  509.1  376.4
reg_* (out)     from an input, max   876.8  583.1  421.5
irq (out)       clock to output, min 758.7  572.7  464.1
irq (out)       clock to output, max 789.0  592.5  479.1
m_axi_ar* (in)  setup                -272.0 -227.9 -196.7
m_axi_ar* (in)  hold                 429.4  341.4  286.6
m_axi_ar* (out) clock to output, min 613.2  464.6  378.2
m_axi_ar* (out) clock to output, max 687.3  514.7  417.8
m_axi_ar* (out) from an input, max   557.5  379.5  280.3
m_axi_r* (in)   setup                -269.6 -229.7 -201.5
m_axi_r* (in)   hold                 423.5  337.0  288.0
m_axi_r* (out)  clock to output, min 630.3  477.6  389.3
m_axi_r* (out)  clock to output, max 688.2  516.4  418.4
m_axi_r* (out)  from an input, max   560.6  380.9  280.9
m_axi_aw* (in)  setup                -271.2 -222.8 -194.6
m_axi_aw* (in)  hold                 430.3  339.9  289.6
m_axi_aw* (out) clock to output, min 608.7  462.4  377.5
m_axi_aw* (out) clock to output, max 721.0  540.3  437.4
m_axi_aw* (out) from an input, max   593.4  404.8  299.8
m_axi_w* (in)   setup                -275.8 -229.3 -195.9
m_axi_w* (in)   hold                 430.7  340.1  288.7
m_axi_w* (out)  clock to output, min 599.2  455.4  371.5
m_axi_w* (out)  clock to output, max 722.8  541.2  437.9
m_axi_w* (out)  from an input, max   595.1  405.7  300.2
m_axi_b* (in)   setup                -271.2 -228.7 -201.6
m_axi_b* (in)   hold                 408.3  327.7  282.6
m_axi_b* (out)  clock to output, min 622.7  474.4  388.5
m_axi_b* (out)  clock to output, max 718.7  539.7  437.7
m_axi_b* (out)  from an input, max   591.0  404.2  300.2
scan_en (in)    setup                638.4  428.8  329.8
scan_en (in)    hold                 381.6  295.0  248.1
test_mode (in)  untimed              -      -      -
scan_in (in)    setup                346.2  175.9  90.1
scan_in (in)    hold                 389.5  310.7  266.2
scan_out (out)  clock to output, min 512.4  368.2  283.5
scan_out (out)  clock to output, max 1378.0 973.4  757.9
=============== ==================== ====== ====== ======

Open items
----------

In run 012 the slice signs off, and the top passes every sign-off check but
the DRC row below. Both levels meet setup and hold (the top by 1.7 ps of
setup at SS and 3.2 ps of hold at FF), timing across both levels passes in
all four sessions, the link port registers of every placement lie within
28.5 ps of each other at both corners, and the slice's utilization after
routing is 54.10%. One item is open:

=========================== =====================================================
item                        figure (run 012)
=========================== =====================================================
top DRC, rule M4.W.3        8,263 markers, all within the slices' 40 memories
                            (``make block-drc``). They are the via pads on the
                            memories' M4 supply pins, which stand alone because
                            the sign-off command's DRC of the top leaves out
                            the memories inside the slices. The slice's own
                            DRC passes.
=========================== =====================================================
