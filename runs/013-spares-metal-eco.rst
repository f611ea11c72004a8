Spare cells and the interrupt fix as a metal-only change (release 1.4)
======================================================================

Release 1.4 puts spare cells into both levels' base, lays both levels out
again by their full flows, and fixes the enable swap of ``irq`` as a
metal-only change of the base's routed top that uses only those spares. The
base keeps release 1.2's function (``rtl/`` with ``eco/rtl.patch``); the fix
is ``eco/irq_rtl.patch`` and ``eco/irq_tb.patch``, applied after them to a
copy of its own (``build/eco/fix``). Run 013 is ``make signoff THREADS=8
RECORD=1`` in a clean clone of commit 6cce66c with an empty build folder.
Dev runs 013a to 013c ran in the working build folder:

- 013a: the first base (spares, release 1.3's link trim): the slice signed
  off in full, the top through every check but the DRC, which was stopped.
- 013b: the base with the link fix of this release, built again from it
  after one reverted trial (013c); its routed DEFs equal run 013's.
- 013c: spare groups kept 20 um from every pin of the top, not kept.

Spare cells
-----------

``flow/spares.tcl`` runs after global placement. Each group has two scan
flops and seventeen logic cells on a tie cell (*Floorplan*, Spare cells).

========== ====== ====== ============== ===== ============ =================
level      groups spares flops (clock)  ties  placed cells cell area share
========== ====== ====== ============== ===== ============ =================
lzd_slice  23     437    46 (core_clk)  23    46,166       0.59% (43.3 um2)
lzd_top    19     361    38 (34 core,   19    37,122       0.54% (35.9 um2)
                         4 cfg)
========== ====== ====== ============== ===== ============ =================

The spares are 0.95% of the slice's placed cells and 0.97% of the top's
(``make spare-checks``, run 013). The slice's 16 chains hold 597 or 598 flops,
the top's 24 at most 519 (``cfg_clk`` 312 or 313).

The slice's outline comes from its netlist, so it is release 1.3's
(119.232 x 257.040 um), and its utilization after routing is 54.10% (final checks, run 013)
(release 1.3: 54.10%, limit 55%). In the slice 2 of the 46 spare flops and
in the top 9 of the 38 were resized to ``SDFHx2`` by repair; the check
accepts any drive of the scan twin. The first base's slice signed off in dev
run 013a (``SIGNOFF PASS``, 29 passed) before run 013 did.

The link clock
--------------

The flow's and sign-off's readings of the slices' clock were reproduced on
release 1.3's layout (run 012's DEF) pin by pin with the plain timer on each
parasitics file. Timer, aim, corner handling, the slew at the slices' pins,
the abstract and the trim's own parasitics each moved the result by at most
0.15 ps. The extraction did not:

======================================== ================== ==================
point (slice 1)                          SS flow / sign-off FF flow / sign-off
======================================== ================== ==================
register tree's tap                      87.62 / 93.32      58.10 / 63.08
slice 1 clock pin                        304.80 / 328.44    202.08 / 221.88
``g_slice[1].u_link.u_command.q[21]``    533.11 / 548.38    337.05 / 350.65
======================================== ================== ==================

Per um the two extractions agree in resistance, but the layout tool cuts a
long wire into pieces of under 50 ohm with its coupling spread along them,
while sign-off's extractor keeps a straight wire as one resistor with its
coupling on the far node (the 98 um ``core_clk_trunk_1`` on M6: 25 pieces of
48.7 ohm against one of 1,168.75 ohm, wire delay 8.38 against 12.22 ps). The
slices' trunk has more long wire after the tap than the register tree, so
sign-off read the slices' side 2.5 to 8.0 ps later, by an amount that moved
with the tree. No option of the layout tool's extraction gave sign-off's
network. The ECO stage's clock trim now reads the routed top as sign-off
extracts it (``flow/signoff_extraction.tcl``: the open extractor with the
kit's rules and via resistances, which gives sign-off's SPEF byte for byte
from the same DEF) and keeps no allowance; ``clock_link_allowance`` (1.0 ps)
now steers only the tree's balance on placement estimates, so the tree up to
the ECO stage is unchanged. Hold repair keeps the layout tool's extraction.

On the base of run 013 ``make flow-correlation`` (run in the release clone
after ``make signoff``) reads sign-off's slices' side +0.06 to +0.09 ps later
than the flow's clock trim at SS and FF, within the 2 ps asked either way
(``runs/excerpts/flow_correlation.txt``). The link figures (``make
clock-figures``, run 013):

========== ============================ ============================
slice      SS, apart (release 1.3)      FF, apart (release 1.3)
========== ============================ ============================
0          21.49 ps (23.06)             21.25 ps (28.47)
1          20.53 ps (26.41)             22.89 ps (28.10)
2          18.75 ps (26.58)             18.09 ps (26.59)
3          19.33 ps (23.22)             17.76 ps (22.90)
========== ============================ ============================

All are under the 27 ps asked of the base. The edited top keeps the tree, and
its figures are the same to 0.01 ps.

The interrupt fix
-----------------

*Interface*, Interrupt, states the rule and the moved bounds. The RTL change
(``eco/irq_rtl.patch``) has ``error_pending`` take (IRQ_EN and the cfg side's
completion queue not empty) or (ERR_IRQ_EN and a sticky bit), and ``irq``
follow ``u_sync_error_pending`` alone. The fixed RTL drops
``u_sync_irq_enable`` and the core side's completion term. The layout keeps
their cells unread, and equivalence against the fixed RTL's synthesis passes
with them (``equiv``, 6 of 6, tried first on the edited netlist of the first
base, dev run 013a, and again against a synthesis that kept the synchronizer
by a ``keep`` on its output wire: both pass, so the plain synthesis stands).
``u_reg_file.irq_enable`` keeps its ``crossings`` entry.

The bench patch runs the new tests inside three of the twelve runs:

- ``completion_order``: one CTRL write swapping the enables while both terms
  hold, in both directions, aimed at 16 phases of ``core_clk`` (58.6 ps
  each). On release 1.3's RTL the swap that clears IRQ_EN fails in all 16
  phases ("irq fell 2.788 ns after the CTRL write that clears IRQ_EN and sets
  ERR_IRQ_EN at 26 ps after a core_clk edge and rose 3.752 ns later"); the
  other direction holds ``irq`` there too and is a regression test.
- ``reset_core``: a core reset alone with both enables set and a completion
  pending, with CORE_RESET kept or cleared during the reset.
- ``reset_cfg``: a cfg reset alone followed by a completion.

On release 1.3's RTL the patched bench fails 13 of 16 items. The
structural check (``make irq-structure``) fails on release 1.3's final and
synthesis netlists and on the base top: "FAIL 97 first stages reach irq, not
one" (the command queue's pointer and data crossings reach ``irq`` through the
completion count in release 1.2's function).

The metal-only change
---------------------

``eco/irq_edit.py`` reads the base's routed netlist and DEF before the stage,
finds the nets by their function (the cfg side's empty flag of the completion
queue by its truth table over the read pointer, the held write pointer and
the core's alive flag, the cfg reset on the error term's gate by its driver
chain from the reset synchronizer), picks the spare group nearest to them and
writes the edit and its bounds:

=================================== =====================================================
connection                          net
=================================== =====================================================
``spare_g13_nor0`` A, B             the cfg side's empty flag (``_27015_``), the cfg reset
                                    on the error term's gate (``_13502_``)
``spare_g13_inv0``                  the NOR's output, inverted: empty or reset
``spare_g13_inv1``                  the error term's old ``D`` net (``_28543_``), inverted
``spare_g13_oai0`` A1, A2, B        IRQ_EN's ``QN`` (``_11536_``), empty or reset, the
                                    inverted error term
``u_reg_file.error_pending`` D      the OAI's output
``_43799_`` (``irq``'s gate) A1     from the completion term (``_28537_``) to the error
                                    input's net (``_28538_``)
=================================== =====================================================

``spare_g13`` is the group at the register file (``cfg_clk``), 213 um from
the west edge.

``irq``'s gate keeps its cell: its completion input moves onto its error
input, which the script proves equal to the completion term at 0 by the gate's
function. The bound on rerouted nets is 4 new nets plus 7 whose pins change,
11, and the stage stops if the sign-off configuration's goal is not that
figure.

The stage (``flow/metal_eco_*``) writes the patched DEF with the change's nets
unrouted, makes every other net special with its shapes as special wires in a
scratch session from that DEF, routes the change's nets on M2 to M6 with the
router's metal-only mode (antennas by metal bridges, no cells), splices their
wiring into the patched DEF, and writes the GDS, netlist and parasitics from
it. ``metal_eco.rpt`` compares the result with the base:

- nets: 11 differ, exactly the change's 11, and none outside it; the
  components (184,967), pins, blockages, special nets, vias and header equal
  the base's;
- layers with a changed wire or via: M1 (the via landings in the cells' M1
  pins) to M6 and V1 to V5; V6, M7 to M9 and V7 to V9 are untouched;
- the router left 0 violations in the change's routing and in its check of
  the whole layout, and the check for opens found none.

The stage takes under a minute. Sign-off's ``frozen`` passes 12 of 12 items
(base layers, clock tree, ports, pins, pin order, outline, V6 to M9) and
``goals`` 6 of 6: cells added, moved, resized and removed 0, nets rerouted 11
against the derived bound of 11.

Hold misses at the AXI4 read-address port
-----------------------------------------

The base top misses hold at three AXI4 input ends at FF in sign-off, worst
``m_axi_arready`` into ``u_read_engine.u_ar_port.port_full`` by 11.2 ps (3.8 ps at TT; ``skid_full`` and ``r_id[2]`` by less).
The flow read that end at -0.81 ps and left it, since its setup slack of
13 ps could not pay for the ECO stage's delay cell (25 to 34 ps at SS).

- The flop's clock arrives 14 ps after the mean of the AXI4 port registers,
  and 5% OCV on about 350 ps of FF latency, without common-path credit
  against the input budget's virtual clock, costs about 35 ps more. The data
  path takes 54 ps at FF and 169 ps at SS, so hold at FF plus setup at SS
  leave about 12 ps together, where release 1.3's layout left 26 ps (10.4 ps
  of hold in the flow's reading).
- Stronger cells on the path, measured on the routed top: ``AO32x2`` gives
  +2.5 ps of hold and -9.3 ps of setup, and ``OR3x4``, ``INVx2`` and a slower
  hold buffer each cost 2.5 to 4 times the hold that they add.
- Dev run 013c kept every spare group 20 um from the top's pins, which moved
  the groups out of the AXI4 port area: the flow then read setup -11.55 ps
  (TNS -0.129 ns) and hold -8.83 ps, and the change was reverted.

The three misses stay in ``signoff/pending`` under both top configurations,
and the metal-only change can't mend them, since it may add, move or resize no
cell and a spare delay cell on the path would cost the setup that it lacks.

Results, release 1.3 against release 1.4
-----------------------------------------

Sign-off figures of run 013 (``runs/excerpts/``) against release 1.3's (run
012). Slack in ps; shift setup is sign-off's figure ``setup_slack_shift_SS_ns``.

================================ ============= ============= ============= =============
figure                           release 1.3   base (r14)    edited (eco)  slice
================================ ============= ============= ============= =============
verdict                          OPEN, 30      OPEN, 29      OPEN, 29      PASS, 28
open                             drc           drc, slack    drc, slack
setup, func SS                   +1.7          +12.9         +12.6         +57.7
setup, func TT / FF              +87.3/+136.2  +100.6/+144.7 +100.6/+144.7 +174.6/+218.4
setup, shift SS (figure)         +1106.5       +1319.6       +1319.6       +383.7
hold, func FF                    +3.2          -11.2         -11.2         +8.0
hold, func TT / SS               +15.3/+26.8   -3.8/+12.0    -3.8/+11.7    +15.2/+27.4
flat timing, sessions passed     4 of 4        2 of 4        2 of 4
DRC M4.W.3 markers               8,263         8,252         8,252         0
static drop, summed worst        2.13%         2.15%         2.15%         0.28%
power at TT, workload            259.4 mW      260.5 mW      260.5 mW      54.6 mW
placed cells                     35,476        37,122        37,122        46,166
hold cells (top)                 1,718         2,458         2,458
scan flops shifted, longest      49,617, 595   49,839, 598   49,839, 598
AXI4 port registers apart SS/FF  15.7/13.0     22.7/19.8     22.7/19.8
================================ ============= ============= ============= =============

Equivalence of the edited top with the fixed RTL's synthesis, LVS, routing,
electrical, crossings and the bench, gatesim, coverage (99.18% / 98.52%) and
mutants (30 of 30, 15 of 20 control) on the fixed copy pass. The base top is
proved equal to the base's synthesis. The own checks pass on both tops but flat
timing at the fast corner (``runs/excerpts/own_checks.txt``): the scan shift
through 88 chains, the four-state reset check (the fixed RTL on the edited
top), clock figures, IR sum, final checks, ``block-drc``, the chains on the
routed tops, the spare checks at both levels and on the edited top with the
four used spares, and ``irq-structure`` (one first stage,
``u_sync_error_pending.stage1``). ``make signoff`` took 118 min and ended
``make signoff: failed``, on flat timing alone. Top hold cells rose from
1,718 to 2,458, most of them at links (80 to 436) and memory inputs, added at
global route on the tree that the spares moved
(``runs/cell_classes/release-1.4.txt``).

Under ``--release`` (run in the release clone, beside the hand-off), the slice
passes (29); the base and the edited top fail on drc and slack alone, 30
passed each, the record check included. The edited top's run ended after
the release commit was named.

What failed or went unchecked
-----------------------------

- The tops are not signed off: the DRC ``tool:`` row and the hold misses at
  the AXI4 read-address port, under both configurations. Flat timing fails at
  the fast corner on the same three ends.
- The slew margin of 15% does not cover sign-off's slew at FF on one net
  (1.221 times the flow's, on ``net6595``); ``electrical`` passes.
- The link hold cells rose from 80 to 436; their cause was not traced.
- ``make flow-correlation`` states agreement but does not fail on
  disagreement; its self-test covers a missing input only.
- The check of the wiring for opens and the router's check judge the edited
  top; whether the router's check weighs the clock nets' non-default spacing
  was not confirmed (the special wiring of the scratch session carries no
  rule).
- The bench sweeps 16 phases of ``core_clk`` with one write each way; it
  can't show metastability, which ``irq-structure`` stands in for.
- A lone core reset of exactly 32 ns is still drawn, not forced (A1), and
  release 1.1's eight survivors were not revisited.
