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

Each figure below names the run that made it. Run 021 is the release run of
release 1.10: ``make signoff`` from synthesis to sign-off in a clean clone of
commit 721196d, both levels laid out from the repaired RTL with spare cells,
then ``make handoff`` in that clone. The 1.2 GHz grade's figures come from
run 018, the grade's layout of release 1.7, which was not laid out again.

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
``spares/LEVEL_spares.tsv``         every spare cell by group, kind, master, place, clock and chain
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
parasitics of a level are the same file (run 021). The corners differ in the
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
``core_clk`` SS      593.9               579.2 (570.8 to 588.9)
``core_clk`` TT      469.0               455.6 (444.8 to 463.7)
``core_clk`` FF      395.4               383.0 (370.9 to 390.3)
``cfg_clk``  SS      226.4               227.4 (222.0 to 234.8)
``cfg_clk``  TT      172.0               171.6 (166.9 to 176.5)
``cfg_clk``  FF      141.4               140.0 (135.4 to 143.8)
============ ======= =================== ===============================

The means are from the hand-off timing session on the routed top of run 021
with its sign-off parasitics (``lzd_top/lzd_top_func_clocks.tsv``). The port
registers are the 657 flops on paths to and from the AXI4 ports and ``irq``
(``core_clk``) and the 184 of the register port (``cfg_clk``). The registers
that capture AXI4 inputs are clocked about 20 ps ahead of the mean at SS
(*Floorplan*, AXI4 input registers), which gives each input room for setup
and hold against a chip clocked at the mean. In flat timing's clock figures
the 656 AXI4 port registers have a mean of 579.07 ps at SS and 383.01 ps at
FF, lie 18.08 ps apart at SS and 19.46 ps at FF, and lie at most 9.70 ps from
their mean at SS and 12.14 ps at FF (run 021). Sign-off's port skew item puts
every port register within 24.5 ps of the mean of all registers at every
corner (limit 46.9 ps).

Inside the block, each slice's clock pin is balanced against the slice's own
insertion delay (277.2 ps at SS, 213.9 ps at TT, 177.8 ps at FF in the
slice's sign-off of run 021, skew 21.1 ps), and each slice's link port
registers lie within 20.3 ps of the top's at SS and 16.9 ps at FF (run 021).
The chip sees only the top's pins.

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

In the top's views of run 021 the AXI4 valid and ready outputs fall at most
446.1 ps after ``core_rst_n`` at SS (the B channel's ``m_axi_bready``) and
237.3 ps at FF, against one period (937.5 ps) at the pin, and ``reg_ack``
falls 782.3 ps after ``cfg_rst_n`` at SS and 379.0 ps at FF, against 4.0 ns
(the arcs "from an input, max" under Timing views).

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
The block's flops that capture AXI4 inputs see the clock 18.2 to 20.0 ps
before the mean at SS and 13.9 to 20.7 ps before it at FF (means of each
class of input captured by flops), and every input keeps at least 13.3 ps of
setup at SS, 5.9 ps of hold at FF and 10.9 ps of hold at TT against these
budgets (run 021, ``make axi-room``), over the project's aim of 10 ps of
setup and 3 ps of hold.

The 704 AXI4 pins stand on M5 along the south edge, from x = 254.220 to
355.452 um, in the order AR, R, AW, W, B (each channel's valid and ready
first, data last). ``lzd_top/axi_pin_order.csv`` gives every pin's position,
direction, layer and centre, from the placed top.

AXI4 ports at the 1.2 GHz grade
-------------------------------

At the grade every AXI4 port has 541.7 ps of input and output delay on
``core_clk``, 65% of the 833.3 ps period, as the specification states the
fabric's budget. This is the grade's input from the fabric: its clock to
output and wire to the pin for an input, and its wire and setup for an output,
must fit in 541.7 ps, although they do not shrink with the clock. The block
keeps 833.3 - 541.7 - 28 = 263.6 ps, 35.9 ps less than at 1.0667 GHz. Had the
fabric kept 610 ps, no AXI4 input end of the grade would meet setup at SS: the
least would read -65.3 ps, and the least room of a class would be -70.2 ps
(ready into flops; run 018). The minimum delays stay 0.

======================================= ====== ============ ============= ============= ==========
class (run 018, ``make axi-room``)      ends   setup SS     hold FF       hold TT       room
======================================= ====== ============ ============= ============= ==========
read data                               256    +3.9         -3.5          +5.4          +13.5
read id, response, last                 6      +14.1        -2.6          +11.1         +11.2
read valid                              2      +14.2        +12.9         +20.6         +43.5
ready into flops                        6      +3.0         -9.0          -2.0          -1.9
ready into clock-gate enables           3      +3.4         +19.4         +28.2         +45.9
write response                          4      +11.0        +3.0          +13.0         +20.9
======================================= ====== ============ ============= ============= ==========

Each figure is the class's worst end, in ps, and the room is setup at SS plus
*r* times hold at FF (*r* about 2.2). The grade's top misses hold at 28 of
these ends (``signoff/pending``), and the aim of +10 ps of setup and +3 ps of
hold is missed at 96 ends, listed in the run record. The AXI4 outputs have at
least +67.4 ps of setup at SS (-0.9 ps against 610 ps) and +38.2 ps of hold
at FF. The grade's layout was not rebuilt with the flow of releases 1.8 to 1.10.

Register port and interrupt
---------------------------

The register port has 1.8 ns input and output delay on ``cfg_clk``. Its
transfer rules are in *Interface* (Register port). ``irq`` is registered on
``core_clk`` and has 420 ps output delay on it. An interrupt controller on
another clock must synchronize it. ``irq`` is a level. It is high for pending
completions when CTRL[0] (IRQ_EN) is set, and for a dropped PUSH or a core
reset when CTRL[1] (ERR_IRQ_EN) is set (*Interface*, Interrupt). Both terms
cross the clocks as one level, so ``irq`` does not fall across a CTRL write
while a term holds, a write that swaps the two enables included, and an
edge-sensitive input sees one interrupt. The pins stand on M4 on the
west edge, from 2.0 to 12.0 um above the die's south edge, south to north:
``core_clk``, ``core_rst_n``, ``irq``, ``cfg_clk``, ``cfg_rst_n``,
``reg_req``, ``reg_we``, ``reg_ack``, ``reg_addr``, ``reg_wdata``,
``reg_rdata``.

Scan and test
-------------

The block has 88 chains on ``scan_in[87:0]`` and ``scan_out[87:0]``, on M4 on
the west edge from 13.0 to 39.0 um, after ``test_mode`` and ``scan_en``.

============= ========================== ============= =================
ports         chains                     clock         flops (run 021)
============= ========================== ============= =================
0 to 63       chain *i* of slice *s* on  ``core_clk``  597 or 598 each
              port 16\ *s* + *i*
64 to 83      the top's                  ``core_clk``  517 or 518 each
84 to 87      the top's                  ``cfg_clk``   312 or 313 each
============= ========================== ============= =================

``scan/scan_chains.tsv`` lists every chain with its length and its first and
last flop, and checks each chain's clock against the shift constraints. The
top's chains keep each clock gate's flops together (release 1.3), and the
spare flops are on the chains of their clock (*Floorplan*, Spare cells). Run
021 shifted all 88 chains of the routed top, 49,823 flops, the longest 598,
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

The supply pins are the top's vertical M9 straps, 1.8 um wide, VDD and VSS
alternating every 3 um (each rail's straps 6 um apart) over the die's height.
M8 carries 1.8 um straps under them, a VDD and VSS pair every 6 um. M8 and M9
carry only the grid.

The drop figures assume the chip's power bumps as this specification states
them (*Floorplan*, Power grid): a square array of copper pillar bumps at an
80 um pitch, a pitch that flip-chip packages build, with VDD and VSS
alternating in both directions. Bump centres stand at x = 40 + 80 *i* and
y = 40 + 80 *j* um from the die's lower left corner (*i* = 0 to 7, *j* = 0 to
3), VDD where *i* + *j* is even, so 16 VDD and 16 VSS bumps stand over the
top. Each bump's 40 um pad lands on the M9 straps of its net below it, and the
analysis feeds each such strap every 4 um under the pad
(``signoff/lzd_top.bumps.toml``, written by the flow with the bump list
``build/lzd_top/pdn/bumps.csv``). The chip must place the block on its bump
array so that these bumps stand over it, or measure the drop again with its
own bump map.

============================= ================================= ==========
figure                        value                             source
============================= ================================= ==========
static drop, top              1.52% (10.7 mV, VSS) (limit 2.0%)  run 021
static drop, slice            0.29% (2.02 mV) (limit 1.0%)      run 021
drop summed at a slice's pins 1.78% worst, VSS at slice 2       run 021
                              (limit 3%)
power at TT, workload, block  262.0 mW                          run 021
power at TT, workload, slice  55.1 mW                           run 021
============================= ================================= ==========

The top's sign-off figure is the whole block's (run 021). It counts each of
the four slices at the 55.1 mW of the slice's own sign-off (220.3 mW
together), the top's four memories (12.9 mW from their Liberty views, and
3.5 mW each that the sign-off settings add) and the top's own logic, clock
tree and flops (14.9 mW outside the slices and memories). The slice's figure
comes from the activity of slice 0 in the top's testbench on the same
workload, so slices 1 to 3 are counted at slice 0's activity rather than
their own. Memory power is an estimate at both levels, because sign-off takes
each memory's Liberty power and adds a fixed figure per memory from the
sign-off settings (3.5 mW for each of the top's, 0.6 to 2.0 mW for the
slice's). The top's static drop analysis draws the same 262 mW, the slices'
share included.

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

Each slice is 119.232 x 257.040 um, the frame's outline, which the slice's
settings give at both grades. The two mirrored slices turn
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
slice's 413 port registers see the clock 274.8 ps after its pin at SS on
average (264.9 to 281.6 ps), 211.9 ps at TT and 176.1 ps at FF, against a
mean of 277.2, 213.9 and 177.8 ps over all its registers (the routed slice of
run 021 with its sign-off parasitics, ``lzd_slice/lzd_slice_func_clocks.tsv``).
These figures take the clock at the pin as sign-off's constraints give it.
The slice's views are written on the layout's own extraction, which puts the
same registers at 258.7, 200.7 and 167.6 ps for a sharp edge at the pin and at
270.1, 210.5 and 175.2 ps for a 40 ps ramp; the top's tree reads them at the
slew that it gives the pin.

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
written by ``scripts/handoff/liberty_table.py`` from run 021's views of both
levels (the package of ``make handoff``).

Slice:

================== ==================== ===== ===== =====
port               timing               SS    TT    FF
================== ==================== ===== ===== =====
core_clk           insertion, min       208.7 163.5 136.3
core_clk           insertion, max       282.5 220.9 185.7
cmd_dst_len (in)   setup                -32.3 -51.1 -59.3
cmd_dst_len (in)   hold                 170.0 141.3 126.7
cmd_ready (out)    clock to output, min 439.4 324.5 256.5
cmd_ready (out)    clock to output, max 503.6 374.7 300.4
cmd_src_addr (in)  setup                -35.2 -53.1 -60.3
cmd_src_addr (in)  hold                 155.4 136.7 123.1
cmd_src_len (in)   setup                -37.0 -53.9 -61.2
cmd_src_len (in)   hold                 174.9 145.3 129.3
cmd_valid (in)     setup                -10.1 -32.4 -41.4
cmd_valid (in)     hold                 163.6 139.7 124.1
core_rst_n (in)    setup                68.2  21.5  -4.3
core_rst_n (in)    hold                 49.2  63.0  67.5
done_bytes (out)   clock to output, min 376.7 281.1 225.4
done_bytes (out)   clock to output, max 428.0 312.6 246.6
done_ready (in)    setup                -56.0 -62.4 -62.4
done_ready (in)    hold                 172.9 143.1 126.0
done_status (out)  clock to output, min 385.5 286.8 228.9
done_status (out)  clock to output, max 431.4 314.7 248.4
done_valid (out)   clock to output, min 398.9 294.8 233.7
done_valid (out)   clock to output, max 488.0 362.4 289.9
fetch_block (out)  clock to output, min 370.6 278.7 224.6
fetch_block (out)  clock to output, max 469.6 337.9 262.4
fetch_ready (in)   setup                -81.2 -80.4 -76.0
fetch_ready (in)   hold                 182.8 151.6 131.5
fetch_stream (out) clock to output, min 416.0 309.9 247.7
fetch_stream (out) clock to output, max 458.9 335.6 264.8
fetch_valid (out)  clock to output, min 446.0 327.3 258.4
fetch_valid (out)  clock to output, max 501.5 372.8 298.1
in_data (in)       setup                -17.4 -43.2 -54.2
in_data (in)       hold                 178.4 148.5 133.3
in_error (in)      setup                -76.7 -81.0 -79.5
in_error (in)      hold                 171.2 145.2 128.4
in_ready (out)     clock to output, min 430.3 317.5 251.9
in_ready (out)     clock to output, max 489.1 362.5 291.0
in_stream (in)     setup                -83.3 -83.8 -81.2
in_stream (in)     hold                 171.2 145.5 130.6
in_valid (in)      setup                -24.8 -39.3 -41.6
in_valid (in)      hold                 172.7 146.8 128.9
out_data (out)     clock to output, min 434.2 329.0 266.0
out_data (out)     clock to output, max 518.4 385.1 319.6
out_ready (in)     setup                145.5 88.0  66.5
out_ready (in)     hold                 145.8 114.3 97.9
out_valid (out)    clock to output, min 419.5 314.3 252.3
out_valid (out)    clock to output, max 513.3 386.3 314.9
scan_en (in)       setup                406.8 279.5 210.9
scan_en (in)       hold                 189.2 146.3 119.3
scan_in (in)       setup                -24.9 -47.2 -59.2
scan_in (in)       hold                 195.7 156.2 135.6
scan_out (out)     clock to output, min 396.9 295.9 236.5
scan_out (out)     clock to output, max 499.7 361.2 281.4
test_mode (in)     untimed
================== ==================== ===== ===== =====

Top:

=============== ==================== ====== ====== ======
port            timing               SS     TT     FF
=============== ==================== ====== ====== ======
core_clk        insertion, min       507.3  400.4  336.0
core_clk        insertion, max       616.5  488.8  417.9
cfg_clk         insertion, min       211.9  161.6  131.8
cfg_clk         insertion, max       233.8  177.3  145.2
core_rst_n (in) setup                502.9  301.3  196.3
core_rst_n (in) hold                 409.5  338.1  292.5
cfg_rst_n (in)  setup                695.1  441.7  306.5
cfg_rst_n (in)  hold                 123.2  150.2  159.3
reg_* (in)      setup                660.3  425.3  297.6
reg_* (in)      hold                 91.9   80.7   72.9
reg_* (out)     clock to output, min 522.4  369.8  281.4
reg_* (out)     clock to output, max 765.2  530.2  398.0
reg_* (out)     from an input, max   782.3  523.1  379.0
irq (out)       clock to output, min 799.9  613.1  499.9
irq (out)       clock to output, max 833.4  632.7  517.0
m_axi_ar* (in)  setup                -323.4 -273.7 -238.1
m_axi_ar* (in)  hold                 488.5  393.0  333.8
m_axi_ar* (out) clock to output, min 661.1  512.1  424.0
m_axi_ar* (out) clock to output, max 754.0  574.8  469.5
m_axi_ar* (out) from an input, max   434.1  302.7  228.1
m_axi_r* (in)   setup                -320.0 -272.8 -234.5
m_axi_r* (in)   hold                 485.5  389.6  335.5
m_axi_r* (out)  clock to output, min 719.1  549.2  447.8
m_axi_r* (out)  clock to output, max 765.1  577.2  470.8
m_axi_r* (out)  from an input, max   435.2  304.0  229.5
m_axi_aw* (in)  setup                -324.7 -274.0 -244.4
m_axi_aw* (in)  hold                 483.4  391.7  333.2
m_axi_aw* (out) clock to output, min 661.8  511.6  423.4
m_axi_aw* (out) clock to output, max 758.0  579.0  473.8
m_axi_aw* (out) from an input, max   438.0  306.9  232.4
m_axi_w* (in)   setup                -322.8 -270.1 -233.8
m_axi_w* (in)   hold                 489.6  393.4  335.1
m_axi_w* (out)  clock to output, min 660.9  510.9  423.6
m_axi_w* (out)  clock to output, max 759.9  580.3  474.6
m_axi_w* (out)  from an input, max   439.9  308.2  233.2
m_axi_b* (in)   setup                -322.2 -273.5 -245.8
m_axi_b* (in)   hold                 464.7  380.2  327.2
m_axi_b* (out)  clock to output, min 694.6  537.2  443.3
m_axi_b* (out)  clock to output, max 766.2  585.4  478.7
m_axi_b* (out)  from an input, max   446.1  313.3  237.3
scan_en (in)    setup                634.8  431.2  323.8
scan_en (in)    hold                 481.0  391.7  337.3
test_mode (in)  untimed
scan_in (in)    setup                227.0  90.7   33.5
scan_in (in)    hold                 465.0  378.9  329.1
scan_out (out)  clock to output, min 504.7  363.5  277.9
scan_out (out)  clock to output, max 1447.4 1044.7 828.6
=============== ==================== ====== ====== ======

Open items
----------

In run 021 the slice signs off. The top meets setup and hold at every mode
and corner (+13.3 ps of setup at SS, +2.7 ps of hold at FF), flat timing
closes on the slices' budgets, every AXI4 input meets sign-off and the
project's aim against a chip whose registers see the clock at the block's
mean arrival, with its input delays within the budgets (0 to 610 ps), and
the slice's utilization after routing is 54.58%. This stands open:

=========================== =====================================================
item                        figure (run 021)
=========================== =====================================================
top DRC, rule M4.W.3        8,306 markers, all within the slices' 40 memories
                            (``make block-drc``). They are the via pads on the
                            memories' M4 supply pins, which stand alone because
                            the sign-off command's DRC of the top leaves out
                            the memories inside the slices. The slice's own
                            DRC passes (``signoff/pending``).
=========================== =====================================================

Spare cells and later fixes
---------------------------

Both levels carry spare cells in groups of two scan flops and seventeen logic
cells on a tie cell (``spares/LEVEL_spares.tsv`` lists each, with its place,
clock and chain). A later fix can use them with a change of the metal layers
alone. The scripts of such a change (``eco/metal_eco.mk``,
``flow/metal_eco_*``, ``eco/irq_edit.py``) derive the connections from the
netlist, route only the change's nets with every other wire held, and check
the result against the base; they stand outside the build and run at commit
9fb74c2. The spare flops are on
the chains and on their clock's ungated tree, so a flop taken into use is
already scanned. No spare pair serves as a synchronizer: a fix that needs a
new crossing between the clocks is a change of the base layers.
