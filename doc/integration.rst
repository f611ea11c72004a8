Integration
===========

Chartreuse-LZD is delivered as a hard block, ``lzd_top`` (603.18 x 301.59 um
in run 006), which holds four placements of the hardened slice ``lzd_slice``. The chip sees
two clocks, two resets, the two AXI4 masters, the register port, the interrupt
and the test ports, all on the west and south edges, and a supply grid whose
pins are the M9 straps. The hand-off package (``make handoff``, after ``make
signoff``) holds the views, layouts, constraints, parasitics and reports that
this document refers to. Its ``manifest.tsv`` gives every file's source, the
command that made it and its checksum.

The figures below come from run 006 (the first full pass, commit 0f171b1)
unless a row says otherwise. The top's views were written after that run from
its routed database by ``make abstract-lzd_top``.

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
parasitics of a level are the same file (run 006). The corners differ in the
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
``core_clk`` SS      584.9               581.7 (575.5 to 588.8)
``core_clk`` TT      439.0               437.4 (432.9 to 441.3)
``core_clk`` FF      356.1               355.7 (351.9 to 359.0)
``cfg_clk``  SS      218.5               218.0 (216.3 to 221.3)
``cfg_clk``  TT      167.4               165.9 (163.4 to 169.4)
``cfg_clk``  FF      138.6               136.4 (133.4 to 140.1)
============ ======= =================== ===============================

The means are run 006's sign-off figures. The port registers are the 658
flops on paths to and from the AXI4 ports and ``irq`` (``core_clk``) and the
183 of the register port (``cfg_clk``), from the hand-off timing session on
run 006's routed top with its sign-off parasitics
(``lzd_top/lzd_top_func_clocks.tsv``). The skew over all of the top's
``core_clk`` registers is 26 ps at SS.

Sign-off held the registers on port paths within 10.3 ps of the mean at SS
(``core_clk``) and 2.8 ps (``cfg_clk``), against 46.9 ps and 200 ps. The AXI4
port registers take an early branch of the tree at the centre of the die.

Inside the block, each slice's clock pin is balanced against the slice's own
insertion delay (234.6 ps at SS, 176.7 ps at TT, 144.4 ps at FF in the
slice's sign-off, skew 33 ps). The chip sees only the top's pins.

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

The 704 AXI4 pins stand on M5 along the south edge, from x = 250.956 to
352.188 um, in the order AR, R, AW, W, B (each channel's valid and ready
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
ports         chains                     clock         flops (run 006)
============= ========================== ============= =================
0 to 63       chain *i* of slice *s* on  ``core_clk``  594 or 595 each
              port 16\ *s* + *i*
64 to 83      the top's                  ``core_clk``  516 or 517 each
84 to 87      the top's                  ``cfg_clk``   311 or 312 each
============= ========================== ============= =================

``scan/scan_chains.tsv`` lists every chain with its length and its first and
last flop, and checks each chain's clock against the shift constraints. Run
006 shifted all 88 chains of the routed top, 49,614 flops, the longest 595.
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
apart, centred on the die's height (bump centres at y = 13.295 + 25 *k* um),
so 144 VDD bumps (x = 13.58 + 50 *k* um) and 144 VSS bumps (x = 38.58 + 50
*k* um). Each bump pad is 16 um wide and feeds its strap at five points 4 um
apart. These places are run 006's, and ``signoff/lzd_top.bumps.toml`` gives them for
the current outline. The chip's bump array must match them, or the drop
figures no longer hold.

============================= ================================= ==========
figure                        value                             source
============================= ================================= ==========
static drop, top              1.90% (13.3 mV) VSS, 1.77% VDD    run 006
                              (limit 2.0%)
static drop, slice            0.30% (2.08 mV) (limit 1.0%)      run 006
drop summed at a slice's pins 2.19% worst, VSS at slice 0       run 006
                              (limit 3%)
power at TT, workload, top    263.4 mW, of which 247.9 mW in    run 006
                              macros
power at TT, workload, slice  55.2 mW each                      run 006
============================= ================================= ==========

The top's sign-off takes the slices from their views, which carry no power,
so its figure leaves them out. The block's total is about the top's figure
plus four slices' (484.2 mW), where the slice's figure comes from its own
sign-off bench, not from the top's workload.

Slices
------

========================== ======================== ==============
instance                   origin (die, um)         orientation
========================== ======================== ==============
``g_slice[0].u_slice``     (1.104, 42.912)          R0
``g_slice[1].u_slice``     (130.608, 42.912)        R0
``g_slice[2].u_slice``     (355.128, 42.912)        MY
``g_slice[3].u_slice``     (484.536, 42.912)        MY
========================== ======================== ==============

Each slice is 117.504 x 258.390 um. The two mirrored slices turn their output
side toward the centre column. One abstract, one set of views and one set of
port budgets serve all four placements.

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
slice's port registers see the clock 232.6 ps after its pin at SS on average
(225.6 to 242.1 ps), 174.3 ps at TT and 141.7 ps at FF, against a mean of
234.6, 176.7 and 144.4 ps over all its registers (run 006's routed slice with
its sign-off parasitics, ``lzd_slice/lzd_slice_func_clocks.tsv``).

Keep-out
--------

The top's abstract blocks M1 to M9 over the whole outline. The chip must route
nothing over the block, and lands only its bumps on the M9 straps. Signal
pins are on M4 (west edge) and M5 (south edge) at the die's boundary and are
reached from outside the outline on the same layer.

Timing views
------------

The views are written from the routed levels with their extracted
parasitics, one corner a session, with plain timing and the constraints'
layout mode (``func`` with ``scan_en`` free). Each view holds the clock's
insertion delay from its pin (``min_clock_tree_path`` and
``max_clock_tree_path``). Setup and hold count to the edge at the block's
clock pin, and the clock to output from it, so they already hold that
insertion delay. The tables give the worst bit of each port group (the
earliest for the minimum clock to output) at 20 ps transition on data and clock pins and 10 fF on each output, in ps. They are
written by ``scripts/handoff/liberty_table.py`` from run 006's slice views and
the top's views written afterwards from run 006's routed top.

Slice:

================== ==================== ===== ===== =====
port               timing               SS    TT    FF
================== ==================== ===== ===== =====
core_clk           insertion, min       209.1 158.4 129.3
core_clk           insertion, max       255.7 197.3 164.0
cmd_dst_len (in)   setup                -3.5  -26.3 -31.9
cmd_dst_len (in)   hold                 116.7 95.9  90.1
cmd_ready (out)    clock to output, min 379.9 276.4 217.0
cmd_ready (out)    clock to output, max 434.7 317.2 250.6
cmd_src_addr (in)  setup                -2.5  -24.9 -29.6
cmd_src_addr (in)  hold                 116.7 96.1  90.3
cmd_src_len (in)   setup                -3.4  -24.8 -29.5
cmd_src_len (in)   hold                 112.8 95.6  89.3
cmd_valid (in)     setup                19.6  -1.5  -10.1
cmd_valid (in)     hold                 96.1  85.2  79.4
core_rst_n (in)    setup                22.8  0.0   -11.6
core_rst_n (in)    hold                 79.8  73.5  67.1
done_bytes (out)   clock to output, min 335.5 247.1 196.0
done_bytes (out)   clock to output, max 398.8 292.5 234.8
done_ready (in)    setup                34.1  8.5   -1.1
done_ready (in)    hold                 115.1 92.2  82.2
done_status (out)  clock to output, min 362.6 266.7 210.2
done_status (out)  clock to output, max 401.5 292.1 229.8
done_valid (out)   clock to output, min 348.7 258.3 205.2
done_valid (out)   clock to output, max 425.8 311.1 246.0
fetch_block (out)  clock to output, min 337.6 250.9 199.9
fetch_block (out)  clock to output, max 413.4 296.1 229.9
fetch_ready (in)   setup                -16.6 -27.7 -29.0
fetch_ready (in)   hold                 101.1 88.4  76.8
fetch_stream (out) clock to output, min 350.4 257.9 203.7
fetch_stream (out) clock to output, max 405.7 294.3 231.2
fetch_valid (out)  clock to output, min 355.1 262.1 208.9
fetch_valid (out)  clock to output, max 421.8 310.2 247.0
in_data (in)       setup                -5.1  -21.6 -26.7
in_data (in)       hold                 129.3 105.3 92.0
in_error (in)      setup                -32.3 -40.1 -38.5
in_error (in)      hold                 113.0 96.6  86.3
in_ready (out)     clock to output, min 360.4 267.3 213.9
in_ready (out)     clock to output, max 424.0 311.2 247.1
in_stream (in)     setup                -32.5 -40.8 -38.9
in_stream (in)     hold                 112.4 96.3  86.6
in_valid (in)      setup                -14.1 -24.7 -25.4
in_valid (in)      hold                 113.2 94.7  83.8
out_data (out)     clock to output, min 358.4 265.8 211.1
out_data (out)     clock to output, max 458.1 342.4 277.0
out_ready (in)     setup                139.1 82.1  57.5
out_ready (in)     hold                 63.6  56.5  52.6
out_valid (out)    clock to output, min 350.8 261.0 209.2
out_valid (out)    clock to output, max 438.1 322.9 257.7
scan_en (in)       setup                487.6 319.1 242.2
scan_en (in)       hold                 101.8 86.4  77.8
scan_in (in)       setup                12.5  -9.6  -21.7
scan_in (in)       hold                 127.2 100.8 86.3
scan_out (out)     clock to output, min 351.0 259.5 206.3
scan_out (out)     clock to output, max 406.8 297.5 235.7
test_mode (in)     untimed
================== ==================== ===== ===== =====

Top:

=============== ==================== ====== ====== ======
port            timing               SS     TT     FF
=============== ==================== ====== ====== ======
core_clk        insertion, min       455.0  356.6  299.5
core_clk        insertion, max       629.3  486.4  403.1
cfg_clk         insertion, min       201.8  154.5  127.0
cfg_clk         insertion, max       219.8  170.2  141.4
core_rst_n (in) setup                653.7  394.0  249.2
core_rst_n (in) hold                 312.7  259.0  225.7
cfg_rst_n (in)  setup                138.8  75.3   38.7
cfg_rst_n (in)  hold                 -39.5  -2.8   17.1
reg_* (in)      setup                755.0  499.1  360.4
reg_* (in)      hold                 92.4   79.8   71.4
reg_* (out)     clock to output, min 526.2  374.4  286.2
reg_* (out)     clock to output, max 707.9  491.3  367.6
irq (out)       clock to output, min 794.8  588.1  469.8
irq (out)       clock to output, max 830.6  610.7  485.3
m_axi_ar* (in)  setup                -311.7 -249.4 -211.9
m_axi_ar* (in)  hold                 468.7  359.8  298.3
m_axi_ar* (out) clock to output, min 664.5  495.6  398.4
m_axi_ar* (out) clock to output, max 760.2  563.1  449.6
m_axi_r* (in)   setup                -311.5 -251.9 -213.0
m_axi_r* (in)   hold                 471.3  363.5  302.1
m_axi_r* (out)  clock to output, min 698.2  518.5  415.3
m_axi_r* (out)  clock to output, max 758.0  561.6  448.4
m_axi_aw* (in)  setup                -323.9 -258.6 -217.9
m_axi_aw* (in)  hold                 485.7  372.0  306.1
m_axi_aw* (out) clock to output, min 662.0  496.1  400.8
m_axi_aw* (out) clock to output, max 764.9  566.8  452.5
m_axi_w* (in)   setup                -328.3 -260.8 -219.3
m_axi_w* (in)   hold                 493.0  378.5  312.4
m_axi_w* (out)  clock to output, min 649.0  487.6  395.6
m_axi_w* (out)  clock to output, max 753.2  558.5  446.7
m_axi_b* (in)   setup                -322.5 -254.0 -214.7
m_axi_b* (in)   hold                 452.2  350.1  293.7
m_axi_b* (out)  clock to output, min 706.1  525.6  421.6
m_axi_b* (out)  clock to output, max 758.0  562.6  450.2
scan_en (in)    setup                769.2  490.9  358.3
scan_en (in)    hold                 423.5  316.1  258.9
test_mode (in)  untimed
scan_in (in)    setup                396.4  223.9  135.8
scan_in (in)    hold                 479.5  366.6  303.6
scan_out (out)  clock to output, min 467.4  338.6  264.3
scan_out (out)  clock to output, max 1386.3 982.4  777.9
=============== ==================== ====== ====== ======

Open items
----------

==================================================== ============================================
item                                                 figure (run 006)
==================================================== ============================================
top setup, ``func`` at SS                            -19.3 ps at ``g_slice[2].u_link.command_held``,
                                                     5 endpoints, TNS -49.7 ps
top hold, ``func`` and ``shift`` at FF               -2.1 ps at 9 inputs of an output buffer
                                                     memory, TNS -6.2 ps
top DRC, rule M4.W.3                                 7,813 markers on the slices' memory pin via
                                                     pads, all within the slices' memories
link port registers, top and slice                   90.6 to 100.4 ps apart at slow, 28.3 to
                                                     42.6 ps at fast, against 30 ps
timing across both levels                            fails: ``func`` slow setup -155.1 ps, hold
                                                     -33.8 ps, 32 budget breaches
one-period fall of the AXI4 valid and ready outputs  not timed in run 006, and bounded by
                                                     the constraints since
slice utilization after routing                      58.15% against at most 55%
==================================================== ============================================
