The 1.2 GHz grade of both levels
================================

The grade runs ``core_clk`` at 833.3 ps with AXI4 budgets of 541.7 ps. Both
levels were laid out again from synthesis at that period in release 1.5's
outlines and frame, the top from the fixed copy (``rtl/`` with both pairs of
patches), with the settings in ``flow/lzd_slice_1200.cfg.tcl`` and
``flow/lzd_top_1200.cfg.tcl`` and the configurations ``lzd_slice_1200`` and
``lzd_top_1200``. Every trial was routed and timed by sign-off's own timing
checks (``signoff run --only timing``) and ``make axi-room``. The baseline
that every figure is set against is ``runs/015-grade-baseline.rst``: release
1.5's layouts at the grade miss setup by 46.5 ps in the slice and 54.3 ps at
the top, and the AXI4 inputs have a room of -6.4 ps (ready into flops),
+3.7 ps (ready into gate enables) and +8.7 ps (read id, response and last).

Trials
------

=========== ========================================================= ============== ============ =====================================
trial       change                                                    setup SS (ps)  hold (ps)    result
=========== ========================================================= ============== ============ =====================================
016a        synthesis and layout at 833.3 ps, tree with data paths     +35.6          +6.1         tree 308 to 325 ps at SS, 741 buffers
016b        tree built for its sinks                                  +35.5          +8.3         tree 243 to 261 ps, 565 buffers; kept
016c        trunk in runs of 160 and 180 um, root repeaters cut       -2.6           -0.01        east links 52 to 55 ps apart at SS
016d        release 1.5's trunk, root repeaters cut                   n/r            n/r          east links 38 ps apart; not kept
016e        no cut, setup side from the SS pick, rules at global      -9.4           -0.94        tree skew 21.7 ps, east links 40 to
            route                                                                                  43 ps apart; flat timing fails
016f        tree built for its sinks                                  n/r            n/r          links 18 to 22 ps apart; gates in
                                                                                                   ``ICGx4DC``, ready inputs -54 to -74
016g        016e with SLVT on short paths in the ECO stage            -2.0           -0.94        129 cells to SLVT
016h        016f, no ``DC`` gates, SLVT in the ECO stage              +3.1           +4.4         passes; room of ready into flops 12.0
016i        016h with the slice's output hold budget of -20 ps        -4.2           -0.87        the variation of the ready ends
016k        016i with the ECO's setup masters and fine hold cell      +0.1           +0.74        passes; one link bit 8.4 ps over
016l        016k with the links near the slices' budgets in the ECO  +2.8           +0.72        passes flat timing; run 016's layout
=========== ========================================================= ============== ============ =====================================

The comments of ``flow/lzd_top_1200.cfg.tcl`` name 016e, 016f, 016j and 016k
by their working names t3, t4, t8c and t8d. Setup is sign-off's worst at SS in
func, hold its worst over every mode and corner; n/r where the trial was judged on the flow's reading alone. 016d and 016f
were stopped at the ECO stage's reading.

**Slice.** Synthesis at 833.3 ps closed the slice with the locked RTL:
40,341 cells against 40,228 at 937.5 ps, more LVT (7,912 against 3,822) and
the same flops, so no register was copied and the chains keep 597 or 598
flops. Sign-off's setup at SS went from -46.5 ps (baseline) to +35.6 ps. The
tree built with a look at the data paths came 58 ps later at the registers
for about 5 ps of setup before routing; built for its sinks (016b) its port
registers see the clock 196.1 ps after the pin at SS and 124.2 ps at FF
(release 1.5: 219.1 and 138.8 ps), which the top's link registers, and with
them its whole register tree, wait for.

**Latency at the top.** 016c and 016d took out the chain of single-fanout
repeaters that the tree builder strings from the clock pin to the register
tree's first branching buffer, which runs back toward the pin once the root
moves to the trunk (148 ps on release 1.5's top). The register tree then
reached the link registers 110 ps ahead of the slices and the balance put
five delay cells back at its root. Those scale from SS to FF as cells do,
while the slices' side carries more wire, and the east slices' links lay 38
to 55 ps apart at SS. 016c's longer trunk runs brought the slices' pins only
17 ps earlier in the estimate, with input slews of 76 to 125 ps at the
buffers. Neither was kept. The latency that the top saves is the slices'
23 ps at SS.

**Link spread.** 016e's tree, built with a look at the data paths, had 511
buffers and 21.7 ps of skew (release 1.5: 732 and 10.5 ps), and
``make clock-figures`` read the east links 40.3 and 42.6 ps apart at SS
(limit 30), top side 517 to 554 ps. Built for its sinks (016f) the tree kept
every link within 18 to 22 ps.

**Clock gates.** On 016f the repairs gave the write ports' gates
``ICGx4DC_ASAP7_75t_R``, whose enable needs 109.6 ps of setup at SS against
48.8 ps of ``ICGx5_ASAP7_75t_L``, and ``m_axi_wready`` into its gate read
-73.7 ps. The repairs now keep the gates out of the ``DC`` masters.

**Reference register (V2).** A second reference pin on the minimum delays
(the hold side picked at FF, the setup side at SS) was tried first: the
layout tool's timer left that reference's latency out of the added delay,
read the read data's hold at -491 ps and padded the reset and the read data
for about 490 ps at the tree stage. The setup side's delays now move by the
late clock difference at SS between the two picks (-1.1 to -1.3 ps on the
estimates of 016e).

**Setup at the ports.** On 016e the read bank's gate enable (``m_axi_rvalid``
through two cells into ``ICGx5``) missed by 9.4 ps with 14 ps of hold to
spare. SLVT on the cells of short paths with 11 ps of hold through them (016g)
took it to -2.0 ps; SLVT on the gate itself and the masters of each cell's
function (016k) closed it. On 016k the ECO stage changed 204 cells, among them
the write port's gate to ``ICGx2_ASAP7_75t_SL``, and the final stage took 53
SLVT cells whose hold the later edits had taken under 11 ps back to LVT.

**Hold at the ports.** An end whose path had less than the 40 ps of setup
that a delay cell costs was left by the hold rounds (``port_full`` -0.87 ps
on 016i). A plain buffer (``BUFx2_ASAP7_75t_R``) now pads such an end where 24
ps of setup remain; on 016j a floor of 14 ps let one cost 17.6 ps and leave
-2.8 ps of setup, so the floor was raised.

**Output hold budget (G4, V3).** With the kit's extraction rules in the
global-route estimate, flat timing on 016h found 13 of slice 2's ``out_data``
bits holding -0.3 to -1.9 ps against the 0 ps minimum at SS, as on release
1.5's dev run 014b. The slice's outputs keep over 40 ps of hold at FF, so the
grade's budgets let the top take them 20 ps before the mean (*Interface*,
Slice ports).

**Wire for hold cells.** The ECO step that swaps hold cells for a buffer
moved off the line (``eco_wire_ports``) was tried on 016d's layout: 3 of 12
chains kept, each 19 to 21 ps more setup at SS and 5 ps less hold at FF, most
of it from a faster buffer in place of an ``HB2`` cell rather than from wire.
The other nine sat behind the read data's delay-cell input buffers, which lost
47 to 72 ps of setup to the first wire. Sign-off's worst slacks did not move,
and the step is not enabled at the grade.

Run 016
-------

``make signoff-1200 THREADS=8 RECORD=1`` in a clean clone of commit 3c4df70
took 111 min 39 s and ended ``make signoff-1200: failed``. A first clean run at
commit 7eecaa7 was stopped in the top's sign-off: its crossing check failed on
the interrupt enable's own entry, which the grade's top, from the fixed copy,
no longer matches; commit 3c4df70 moved that entry to the 1.0667 GHz tops'
configuration and changed no layout input. Both runs built the same DEFs
(slice md5 203a8617..., top 4552e704..., equal to dev run 016l's top).

============================= ============================================================
level                         verdict (run 016)
============================= ============================================================
``lzd_slice_1200``            ``SIGNOFF PASS``, 28 passed; ``--release``: ``SIGNOFF PASS``, 29 passed
``lzd_top_1200``              ``SIGNOFF OPEN``, 30 passed, open: drc (the ``tool:`` row, 8,553 markers of M4.W.3, all within the slices' 40 memories by ``make block-drc``)
============================= ============================================================

Sign-off's worst slacks, ps (TNS 0 everywhere):

========== ============ ========= ========= ========= ===================
level      check        SS        TT        FF        release 1.5, SS/FF
========== ============ ========= ========= ========= ===================
slice      setup func   +37.9     +141.0    +181.4    +57.7 / +218.4
slice      hold         +25.6     +14.1     +6.8      +27.4 / +8.0
slice      setup shift  +319.1    +464.5    +546.3    +383.7 at SS
top        setup func   +2.8      +72.2     +108.4    +13.4 / +140.0
top        hold         +16.5     +8.2      +0.7      +23.7 / +4.5
top        setup shift  +1261.5   +1492.5   +1621.4   +1328.3 at SS
========== ============ ========= ========= ========= ===================

Flat timing passes in all four sessions: func SS +2.20 / +16.52 ps (setup /
hold), func FF +108.43 / +0.79, shift SS +1225.15 / +16.52, shift FF
+1600.25 / +0.79, with no budget breach; the widest top side is ``in_data``
at 447.2 of 500 ps. The links lie 16.8 to 23.9 ps apart at SS and 16.8 to
23.7 ps at FF, and the AXI4 port registers at most 16.8 ps (SS) and 11.4 ps
(FF) from their mean.

Room by class (``make axi-room``; setup at SS, hold at FF, room; ps):

======================================= ====================== ======================== =========
class                                   baseline               run 016                  hold TT
======================================= ====================== ======================== =========
read data                               -7.0 / +5.8 / +27.6    +5.0 / +2.2 / +32.9      +11.6
read id, response, last                 -13.6 / +5.7 / +8.7    +17.0 / +6.9 / +33.6     +22.7
read valid                              +0.2 / +5.6 / +24.0    +12.7 / +0.7 / +20.4     +14.7
ready into flops                        -22.5 / +5.3 / -6.4    +7.0 / +1.2 / +14.1      +12.0
ready into clock-gate enables           -11.6 / +7.6 / +3.7    +2.8 / +17.2 / +66.2     +27.0
write response                          -12.1 / +4.5 / +28.0   +10.7 / +4.4 / +31.0     +20.8
======================================= ====================== ======================== =========

Each figure is the class's worst, not necessarily at one end. The aim of
+10 ps of setup and +3 ps of hold at FF and TT is missed at 17 of 278 ends:
10 read data, 1 read valid, 5 ready into flops and 1 ready into a gate
enable. Against 610 ps no input end meets setup (least -65.5 ps).

The run failed on one own check alone, the threshold flavour report. It
finds one SLVT cell, the AXI4 input buffer ``input268`` (``BUFx4_ASAP7_75t_SL``),
at +7.37 ps of hold at FF on sign-off's extraction, against its rule of 10 ps;
the final stage's own extraction had read it at 11 ps or more. Its power part
found no activity of sign-off's to read in either level's power folder, so the
power by flavour is not judged. Both stand in ``signoff/pending``. Every other
own check passed: scan shift through all 88 chains (49,838 flops, longest
598), the four-state reset check at 833.3 ps, flat timing, the clock figures,
the IR sum, the final checks, the block DRC (8,553 of 8,553 markers within the
slices' memories), the floorplan and routed chain items, the spare checks and
the interrupt structure. The hand-off's first try stopped on the top's views
(the setup offset in a one-corner session); commit 8423f20 fixed that and the
package was built in the same clone without rebuilding a layout.

Static drop: slice 0.33% (2.28 mV, VDD), top 2.11% (14.8 mV, VSS), summed at
a slice's pins 2.40% at worst (VSS at slice 0), against 0.5%, 2.5% and 3%.
Power at TT on the workload at 833.3 ps: slice 61.4 mW (release 1.5: 54.6),
top 293.3 mW with its slices (260.5), leakage 1.31 and 0.56 mW of the levels'
own cells. The slice's routed utilization is 54.73% (54.10%), its cell area
7,566.5 um2, 192 um2 more than release 1.5's of the 272 um2 left under 55%.
SLVT: slice 272 cells (0.57%), top 530 (1.45%); the final stages took 4 and 52
SLVT cells back to LVT.

Cells of the top by class at the final stage (``runs/cell_classes/release-1.6.txt``),
against release 1.5's run 014:

==================== =========== ==============
class                run 016     release 1.5
==================== =========== ==============
logic                26,892      26,737
clock tree           917         912
hold                 1,254       2,491
other repair         7,084       6,628
spare                380         380
placed               36,527      37,148
==================== =========== ==============

Hold cells by the end they protect: memory inputs 698 (1,026), AXI4 ports 460
(760), scan hops 92 (122), slice ports 3 (1), register to register 1 (60), links
0 (520). The link cells are gone with the extraction rules in the global
routes' estimate (V3). The memory inputs' cells fell less than dev run 016h
showed (18): 448 came at the route stage and 151 at the ECO stage of run 016,
which was not traced. The other repair cells rose by 456, most of them setup
repair after the tree at the shorter period.

What failed or went unchecked
-----------------------------

- 016c to 016g and 016i did not pass sign-off's timing; 016d, 016f and 016j
  were read at the ECO stage only.
- The wire step did not raise the least room of any class.
- The latency was cut only by the slice's tree; the top's tree and the
  slices' trunk and arms keep release 1.5's build.
