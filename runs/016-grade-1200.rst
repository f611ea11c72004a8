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
slice s1    synthesis and layout at 833.3 ps, tree with data paths     +35.6          +6.1         tree 308 to 325 ps at SS, 741 buffers
slice s2    tree built for its sinks                                  +35.5          +8.3         tree 243 to 261 ps, 565 buffers; kept
top tA      trunk in runs of 160 and 180 um, root repeaters cut       -2.6           -0.01        east links 52 to 55 ps apart at SS
top t2      release 1.5's trunk, root repeaters cut                   n/r            n/r          east links 38 ps apart; not kept
top t3      no cut, setup side from the SS pick, rules at global      -9.4           -0.94        tree skew 21.7 ps, east links 40 to
            route                                                                                  43 ps apart; flat timing fails
top t4      tree built for its sinks                                  n/r            n/r          links 18 to 22 ps apart; gates in
                                                                                                   ``ICGx4DC``, ready inputs -54 to -74
top t5      t3 with SLVT on short paths in the ECO stage              -2.0           -0.94        129 cells to SLVT
top t6      t4, no ``DC`` gates, SLVT in the ECO stage                +3.1           +4.4         passes; room of ready into flops 12.0
top t7      t6 with the slice's output hold budget of -20 ps          -4.2           -0.87        the variation of the ready ends
top t8d     t7 with the ECO's setup masters and fine hold cells       +0.1           +0.74        passes; the release's flow
=========== ========================================================= ============== ============ =====================================

Setup is sign-off's worst at SS in func, hold its worst over every mode and
corner; n/r where the trial was judged on the flow's reading alone. t2 and t4
were stopped at the ECO stage's reading.

**Slice.** Synthesis at 833.3 ps closed the slice with the locked RTL:
40,341 cells against 40,228 at 937.5 ps, more LVT (7,912 against 3,822) and
the same flops, so no register was copied and the chains keep 597 or 598
flops. Sign-off's setup at SS went from -46.5 ps (baseline) to +35.6 ps. The
tree built with a look at the data paths came 58 ps later at the registers
for about 5 ps of setup before routing; built for its sinks (s2) its port
registers see the clock 196.1 ps after the pin at SS and 124.2 ps at FF
(release 1.5: 219.1 and 138.8 ps), which the top's link registers, and with
them its whole register tree, wait for.

**Latency at the top.** tA and t2 took out the chain of single-fanout
repeaters that the tree builder strings from the clock pin to the register
tree's first branching buffer, which runs back toward the pin once the root
moves to the trunk (148 ps on release 1.5's top). The register tree then
reached the link registers 110 ps ahead of the slices and the balance put
five delay cells back at its root. Those scale from SS to FF as cells do,
while the slices' side carries more wire, and the east slices' links lay 38
to 55 ps apart at SS. tA's longer trunk runs brought the slices' pins only
17 ps earlier in the estimate, with input slews of 76 to 125 ps at the
buffers. Neither was kept. The latency that the top saves is the slices'
23 ps at SS.

**Link spread.** t3's tree, built with a look at the data paths, had 511
buffers and 21.7 ps of skew (release 1.5: 732 and 10.5 ps), and
``make clock-figures`` read the east links 40.3 and 42.6 ps apart at SS
(limit 30), top side 517 to 554 ps. Built for its sinks (t4) the tree kept
every link within 18 to 22 ps.

**Clock gates.** On t4 the repairs gave the write ports' gates
``ICGx4DC_ASAP7_75t_R``, whose enable needs 109.6 ps of setup at SS against
48.8 ps of ``ICGx5_ASAP7_75t_L``, and ``m_axi_wready`` into its gate read
-73.7 ps. The repairs now keep the gates out of the ``DC`` masters.

**Reference register (V2).** A second reference pin on the minimum delays
(the hold side picked at FF, the setup side at SS) was tried first: the
layout tool's timer left that reference's latency out of the added delay,
read the read data's hold at -491 ps and padded the reset and the read data
for about 490 ps at the tree stage. The setup side's delays now move by the
late clock difference at SS between the two picks (-1.1 to -1.3 ps on the
estimates of t3).

**Setup at the ports.** On t3 the read bank's gate enable (``m_axi_rvalid``
through two cells into ``ICGx5``) missed by 9.4 ps with 14 ps of hold to
spare. SLVT on the cells of short paths with 11 ps of hold through them (t5)
took it to -2.0 ps; SLVT on the gate itself and the masters of each cell's
function (t8d) closed it. On t8d the ECO stage changed 204 cells, among them
the write port's gate to ``ICGx2_ASAP7_75t_SL``, and the final stage took 53
SLVT cells whose hold the later edits had taken under 11 ps back to LVT.

**Hold at the ports.** An end whose path had less than the 40 ps of setup
that a delay cell costs was left by the hold rounds (``port_full`` -0.87 ps
on t7). A plain buffer (``BUFx2_ASAP7_75t_R``) now pads such an end where 24
ps of setup remain; on t8c a floor of 14 ps let one cost 17.6 ps and leave
-2.8 ps of setup, so the floor was raised.

**Output hold budget (G4, V3).** With the kit's extraction rules in the
global-route estimate, flat timing on t6 found 13 of slice 2's ``out_data``
bits holding -0.3 to -1.9 ps against the 0 ps minimum at SS, as on release
1.5's dev run 014b. The slice's outputs keep over 40 ps of hold at FF, so the
grade's budgets let the top take them 20 ps before the mean (*Interface*,
Slice ports).

**Wire for hold cells.** The ECO step that swaps hold cells for a buffer
moved off the line (``eco_wire_ports``) was tried on t2's layout: 3 of 12
chains kept, each 19 to 21 ps more setup at SS and 5 ps less hold at FF, most
of it from a faster buffer in place of an ``HB2`` cell rather than from wire.
The other nine sat behind the read data's delay-cell input buffers, which lost
47 to 72 ps of setup to the first wire. Sign-off's worst slacks did not move,
and the step is not enabled at the grade.

Run 016
-------

RELEASE_RUN_TEXT

What failed or went unchecked
-----------------------------

- tA, t2, t3, t4, t5 and t7 did not pass sign-off's timing; t8c was read at
  the ECO stage only.
- The wire step did not raise the least room of any class.
- The latency was cut only by the slice's tree; the top's tree and the
  slices' trunk and arms keep release 1.5's build.
