Area recovery of the top (release 1.3)
======================================

Release 1.2's top placed 42,927 cells: 26,910 logic, 891 clock tree, 8,610
hold and 6,516 other repair. Release 1.3 lays the top out again by the full
flow from the patched design (``rtl/`` with ``eco/rtl.patch``), on release
1.2's outline, pins, pin order and block places, after finding the cause of
each class of hold and repair cells. The slice is release 1.2's, byte for
byte. The top is signed off under ``signoff/lzd_top_r13.toml``.

The counts come from ``make cell-classes`` (``scripts/cell_classes/``), which
classifies each hold cell by the end of its worst hold path at FF and each
other repair cell by its reason, at every stage. The tables of release 1.0,
release 1.2 and release 1.3 are in ``runs/cell_classes/``. Dev runs 012a to
012h ran the layout stages one by one (four to eight threads) in folders of
their own, from release 1.2's build of the patched synthesis, which equals
the netlist that ``make`` now synthesizes for the top (same checksum); dev
run 012g is ``make`` at eight threads on a clean clone of commit 5728150.
Run 012 is the release run.

Release 1.2's cells, by class and stage
---------------------------------------

From ``runs/cell_classes/release-1.2.txt`` (run 011's build). Hold cells by
the end that they protect:

==================== ===== ============ ====== ====== ===================== ==========
stage                scan  memory input AXI4   link   register to register  all
==================== ===== ============ ====== ====== ===================== ==========
clock tree           1,704 139          527    211    33                    2,615
global route         5,139 603          1,156  1,070  600                   8,569
final (after ECO)    5,151 603          1,156  1,070  600                   8,610
==================== ===== ============ ====== ====== ===================== ==========

(the final stage also has 26 on slice input pins and 4 on register ports).
Two findings decided the work:

- **The hold paths through the cells had far more slack than the margin asks.**
  The flow's hold margin is 6 ps on top of the constraints' 10 ps, yet the worst
  hold path through each hold cell kept a median of 26.5 ps (scan hops), 67.5 ps
  (memory inputs), 95.1 ps (links) and 37.3 ps (register to register) at the
  worse of FF and SS after routing. The layout tool's hold repair pads by
  default also the ends that meet the margin narrowly, and aims the ends that
  miss past the margin. At global route, where the tool resized 2,051 cells for
  setup and the hold repair found 566 ends below the margin, it put in 4,552 and
  then 1,402 more hold cells.
- **Scan hops across clock-gating branches.** 4,508 of the 5,151 scan hop cells
  sit on hops whose launch and capture flop hang on different clock gates; the
  capture clock came a median 8.8 ps (13.1 ps at global route) after the launch
  at FF. The chains were stitched by place alone, so consecutive flops changed
  gate 5,980 times over the top's 24 chains.

Where the 1,869 came from
-------------------------

Release 1.0's top (run 008's design and flow, commit 88bd26d) was rebuilt for
this count (``make build/lzd_top/final/done THREADS=4`` on a clean clone); it
places 6,741 hold cells, as run 008 did
(``runs/cell_classes/release-1.0.txt``). Against release 1.1 (= release 1.2's
base), by class at the final stage:

==================== =========== =========== ========
class                release 1.0 release 1.1 change
==================== =========== =========== ========
scan hop             3,788       5,151       +1,363
memory input         472         603         +131
link                 868         1,070       +202
register to register 398         600         +202
AXI4 port            1,185       1,156       -29
other                30          30          0
all                  6,741       8,610       +1,869
==================== =========== =========== ========

Almost all of the rise came at global route: 4,184 hold cells there in
release 1.0 against 5,954 in 1.1. The scan hops that needed cells rose from
3,084 ends to 3,963, and their median skew at FF from +11.6 to +13.1 ps. Release
1.1's link clock work put repeaters on the slices' arms and held the register
tree behind a trim cell (latency 516 to 538 ps at SS), and left the top's link
registers 6 ps after the slices' port registers. The links' share follows
from that allowance; the scan hops' from the tree's later, wider arrivals, which
the repair's padding of narrowly met ends multiplied.

Causes and fixes, judged at the tree and global route
-----------------------------------------------------

Each dev run was judged against the same stage of release 1.2's flow on the
same netlist (dev run 012a), by the class counts and the flow's slack.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 7 7 35

   * - dev run
     - change
     - hold cells, tree
     - hold cells, global route
     - hold cells, final
     - result
   * - 012a
     - release 1.2's flow on the patched netlist
     - 2,161
     - 7,687
     - n/r
     - setup -22.6 ps at global route
   * - 012b
     - hold repair of missed ends only, aimed at the margin
     - 1,418
     - 3,209
     - n/r
     - routed setup -9.8 ps (flow): AXI4 data inputs with five hold cells each
   * - 012c
     - 012b, setup repair of a few cells on failing paths
     - 1,438
     - 2,807*
     - n/r
     - setup -77.4 ps at global route: not kept
   * - 012d
     - 012c, the tool's cures of disturbed nets off
     - 1,815
     - 2,933
     - n/r
     - 1,182 repair cells at global route, not 458; hold -21.5 ps left: not kept
   * - 012e
     - 012b, each scan chain keeps a clock gate's flops together
     - 598
     - 1,395
     - 1,581
     - sign-off slack (setup and hold only) passed: +1.3 ps setup SS, +3.6 ps hold FF
   * - 012f
     - 012e, memory advance sized at FF (35 and 20 ps)
     - n/r
     - n/r
     - n/r
     - taps 4 to 39 ps after the registers at FF: not kept
   * - 012g
     - 012e with the link allowance at 1.0 ps (commit 5728150)
     - 609
     - 1,500
     - 1,718
     - the whole sign-off command; see below
   * - 012h
     - 012g, memory taps as repeater chains (commit b1c118d)
     - 566
     - 1,245
     - 1,323
     - memory cells 407 to 44, other repair +431, sign-off hold -0.76 ps at m_axi_wready: not kept

(* 012c's count is the tool's log, not the classification.) Dev runs 012b to
012f were uncommitted edits of the flow and the top's settings, in the forms
that commits 063e21e and 5cd6c1d then took (012c and 012d's options and
012f's tap were dropped).

- **Hold repair of missed ends only** (``hold_pad_met_ends 0``, commit 063e21e
  for the option and 5cd6c1d for the setting): after the tree, at global route
  and in the routed rounds, hold repair pads only the ends that miss the 6 ps
  margin and aims them at it. The margin itself stays: the flow correlation
  reads register-to-register hold up to 5.9 ps better in the flow than in
  sign-off (``runs/excerpts/flow_correlation.txt``, release 1.1). At global
  route, 7,687 to 3,209 hold cells.
- **Chains by clock gate** (``scan_group_by_gate 1``, ``flow/scan_stitch.tcl``):
  within each half of each stripe, the flops of one clock gate (and those on
  the ungated tree) go together, groups in the order of their mean place. The
  gate changes 762 times over the chains instead of 5,980, and the chains'
  wire grows from 17.3 to 37.7 mm by the placement's estimate. Scan hop cells at
  global route: 1,148 (012b) to 91 (012e).
- **Setup repair of failing paths alone** and **no cures of disturbed nets**:
  both made things worse (012c, 012d) and were dropped. The cures are the
  tool's own buffering of nets into or over the slices that neighbours could
  disturb; with them off, global route found 394 slew violations and put in
  1,182 buffers, against 458.
- **Memories clocked early** (review finding A2): the tree's log showed that
  the taps reach the memories late, not early; see *Design review*, A2. Neither
  trial was kept.
- **Link allowance** (review finding A4): ``make flow-correlation`` on dev run
  012e's routed top (with its sign-off run of slack, electrical, frozen and
  equivalence) found sign-off reading the slices' side from 2.89 ps earlier to
  0.56 ps later than the flow at SS and FF, so the 6 ps allowance was 5.4 to
  8.9 ps too large there. It is 1.0 ps from commit 5728150 on.
- **AXI4 inputs** (1,046 hold cells in 012g, the largest class left): each
  AXI4 data input needs about 50 ps of hold at FF against its capture
  register, because the input's minimum delay is 0 at the registers' mean
  arrival (the frozen budgets), OCV of 5% each way applies to the whole
  launch and capture latency of about 340 ps at FF with no common path to
  credit, and the capture registers of ``u_r_data`` sit on a clock gate's
  branch some ps after the mean. The same paths are the top's worst setup
  paths (m_axi_rdata into ``u_r_data`` at SS), so the register clocks cannot
  move earlier to cut the cells. Not cut.
- **Other repair cells** (6,491 in 012g): 4,000 ``rebuffer`` and 921
  ``load_slew`` cells come from the placement's repair of slew and
  capacitance, 2,805 of them on nets of 25 um or more (the top's logic lies
  in a strip 609 um wide below the slices and in the centre column; the flow
  sets no fanout or wire-length limit, so none has those reasons); 881 from
  setup repair after the tree and 79 at global route; 421 ``load_slew`` from
  the tree on, mostly the tool's sharper edges on nets into or over the
  slices; 189 port buffers. 012d showed the edge cures to save slew repair
  later. Not cut; release 1.2 had 6,516.

Run 012
-------

``make signoff THREADS=8 RECORD=1`` in a clean clone of commit 33ca41e, with
an empty build folder: 3,895 s, ``make signoff: passed``. The slice's routed
DEF equals release 1.1's and 1.2's byte for byte (md5
d90fd6599b4b7166ec89d8c54a299ca1), and the top's equals dev run 012g's (md5
96a604ba4b44a1a57ca22e7745b238d9), so the figures of 012g's hand-off session
and flow correlation below hold for run 012's layout. The top's synthesis from
the patched copy equals release 1.2's synthesis of that copy byte for byte.
Then ``signoff run --release`` ran on each level in its own folder, ``make
handoff`` on the same build (``handoff: PASS 83 files``), and ``make readme-picture``.
Report excerpts: ``runs/excerpts/lzd_slice.txt``, ``lzd_top_r13.txt``,
``own_checks.txt`` and ``flow_correlation.txt``.

Release 1.3's cells
-------------------

From ``runs/cell_classes/release-1.3.txt`` (run 012's ``make cell-classes``),
against release 1.2 at the same stage:

==================== ================= ================= ================ =====================
stage                hold, release 1.2 hold, release 1.3 repair, 1.2      repair, 1.3
==================== ================= ================= ================ =====================
clock tree           2,615             609               5,982            6,013
global route         8,569             1,500             6,505            6,483
route                8,569             1,581             6,506            6,483
final                8,610             1,718             6,516            6,491
==================== ================= ================= ================ =====================

==================== =========== =========== ================================================
class (final)        release 1.2 release 1.3 what is left
==================== =========== =========== ================================================
scan hop             5,151       106         hops between gates' groups, 91 of them
AXI4 port            1,156       1,046       the budgets, OCV and the setup of the same paths
memory input         603         407         100 from the ECO stage's 15 ps at the memories
link                 1,070       80          slice outputs to the top's link registers
register to register 600         49
slice input pins     26          30          the ECO stage's 35 ps on paths from ports
register port        4           0
all                  8,610       1,718       target at most 4,300: met
==================== =========== =========== ================================================

Placed cells and cell area (um2), final stage:

============ ================ ================
class        release 1.2      release 1.3
============ ================ ================
logic        26,910 / 5,620.5 26,695 / 5,608.8
clock tree   891 / 188.6      572 / 131.4
hold         8,610 / 537.0    1,718 / 126.6
other repair 6,516 / 517.4    6,491 / 531.5
all          42,927 / 6,863.5 35,476 / 6,398.3
============ ================ ================

The clock tree has 319 fewer cells than release 1.2's; the cause of that was
not traced.

Sign-off, before and after
--------------------------

Release 1.2's figures are run 011's (the edited top under
``lzd_top_eco``); release 1.3's are run 012's (``lzd_top_r13``). The slice is
the same in both, byte for byte.

====================================== ================================ ================================
figure                                 release 1.2 (run 011)            release 1.3 (run 012)
====================================== ================================ ================================
top verdict                            OPEN, 30 passed, drc open        OPEN, 30 passed, drc open
top ``--release``                      FAIL on drc alone, 31 passed     FAIL on drc alone, 31 passed
slice verdict and ``--release``        PASS (28), PASS (29)             PASS (28), PASS (29)
setup, func SS / TT / FF (ps)          +6.8 / +88.4 / +136.8            +1.7 / +87.3 / +136.2
setup, shift SS (ps)                   +1294.8                          +4801.8
hold, SS / TT / FF, func and shift     +28.8 / +14.7 / +6.3             +26.8 / +15.3 / +3.2
worst setup path                       m_axi_awready, write address     m_axi_bid[1] into ``b_id[1]``
worst hold path                        AXI4 write data port             a write queue flop into a
                                                                        memory's ``wd_in[60]``
DRC, rule M4.W.3 in the slices         8,553                            8,263
LVS, routing, electrical, equivalence  pass                             pass
frozen                                 the ECO's table, pass            release 1.2's frame, pass
IR drop, top VSS / VDD                 1.87% / 1.78%                    1.87% / 1.78%
power at TT, workload                  260.2 mW                         259.4 mW
AXI4 handshakes' reset fall, SS / FF   589.9 / 291.3 ps                 616.3 / 311.1 ps
``reg_ack``'s reset fall, SS / FF      739.0 / 364.6 ps (run 010)       923.9 / 447.9 ps
mutants, all / control                 30 of 30, 15 of 20               30 of 30, 15 of 20
coverage, lines / branches             99.18% / 98.52%                  99.18% / 98.52%
bench output bytes per cycle           15.19                            15.19
====================================== ================================ ================================

The worst setup at SS is an AXI4 input into its register, the class whose
hold cells are left (above). ``reg_ack``'s figure comes from a timing session
on the hand-off's netlist, constraints and parasitics, which reads the AXI4
falls to 0.01 ps of sign-off.

Own checks, before and after
----------------------------

===================================== ================================= =================================
check                                 release 1.2 (run 011)             release 1.3 (run 012)
===================================== ================================= =================================
flat timing, func SS setup / hold     +5.88 / +24.65 ps                 +1.78 / +24.65 ps
flat timing, func FF setup / hold     +136.44 / +4.24 ps                +136.36 / +3.59 ps
flat timing, shift SS / FF setup      +1257.99 / +1614.68 ps            +1073.28 / +1532.85 ps
link port registers apart, SS         14.49 to 22.97 ps                 23.06 to 26.58 ps
link port registers apart, FF         16.96 to 24.78 ps                 22.90 to 28.47 ps (limit 30)
AXI4 port registers apart, SS / FF    17.10 / 13.20 ps                  15.68 / 12.96 ps
IR summed over the levels             2.13%                             2.13%
scan shift                            88 chains, 49,617 flops           88 chains, 49,617 flops
top chains, longest                   518                               517
SLVT share, top                       0.07%                             0.05%
DRC inside the slices                 8,553 of 8,553                    8,263 of 8,263
===================================== ================================= =================================

The link figures lost margin at FF: in the flat figures the slices' side now
comes 8.0 to 14.8 ps after the top's link registers at FF, and from 4.1 ps
before to 6.0 ps after them at SS.

The link allowance on the released layout
-----------------------------------------

``make flow-correlation`` on run 012's layout (dev run 012g's build, whose
routed DEF equals run 012's; ``runs/excerpts/flow_correlation.txt``): sign-off
reads the slices' port registers 2.47 to 8.02 ps later against the top's link
registers than the flow does, so the 1.0 ps allowance does not cover it, by up
to 7.02 ps (slice 1 at SS). On dev run 012e's layout, under an allowance of
6 ps, the same reading was 2.89 ps earlier to 0.56 ps later; on release 1.1's,
4.79 to 8.34 ps later. The difference follows the tree and the routed trim's
choice of masters, so one layout's correlation does not set the allowance for
the next. The link figures still pass in sign-off's reading. Listed as open.

The slew margin of 15% covers what is seen: the largest ratio of sign-off's
slew over the flow's is 1.147 (the tap of a memory's clock at FF) against
1.176, and the flow's own highest share of a limit is 0.843
(``g_slice[1].u_link.in_data[50]`` at SS), under the 0.85 that the margin keeps.

Findings of the review of release 1.2
-------------------------------------

- **R14** (``doc/format.rst`` said ``LIT_STATES`` is 4): it says 6.
- **R15** (the README named a ``tb/pending``): the row is gone; the pending
  list is ``signoff/pending``.
- **R16** (two figures not measured on the edited top): ``reg_ack`` falls
  923.9 ps after ``cfg_rst_n`` at SS and 447.9 ps at FF on the new top
  (above). The pin that the flow left at 0.968 of its slew limit on release
  1.2's top, ``g_slice[0].u_link.u_out_beat.q[51]$_DFF_P_/D``, was traced on
  run 011's layout: its net is driven by ``load_slew20871``, an
  ``HB1xp67_ASAP7_75t_R`` delay cell that the placement's slew repair chose,
  since the flow frees the HB delay cells for hold repair and the slew repair
  may take them too; it drives 59 um and 13.2 fF, and the ECO stage's slew
  repair at a 15% margin left it. On the new top no pin is over 0.843 of its
  limit in the flow's reading. The free delay cells are unchanged.

The review of the plan
----------------------

A1 to A5 are rows of *Design review* (Review of the area recovery plan), each
with its test or run. A1's weakness stays listed: the bench's lone core resets
draw their length from 32 to 48 ns and never force exactly 32 ns.

Self-tests and CI
-----------------

``make scripts-selftest handoff-selftest THREADS=8`` on run 012's build first
stopped at the four-state reset check's self-test: the Makefile included the
checks' rules before the patched copy's, so the test named a file of an empty
folder. Commit 07bbb84 includes the copy's rules first; with that Makefile the
self-tests ran on the same build and every one failed on its bad input
(exit 0), the cell classes' new self-test included. ``make signoff``'s targets
do not depend on the order. ``frame_def.py`` stops on a DEF without pins, and
rebuilds ``signoff/lzd_top_frame.def`` byte for byte from run 011's top.

``.ci/run`` with an empty HOME on a clean clone: commit edc4051 (names the
release) 10 min 2 s, exit 0; commit 07bbb84, 9 min 57 s, exit 0.

What failed or went unchecked
-----------------------------

- The top is not signed off: DRC rule M4.W.3, the ``tool:`` row, under
  ``lzd_top_r13`` (tried again with sign-off 1.6d: 8,263 markers).
- The link allowance does not cover sign-off's reading on the released top
  (above).
- The AXI4 inputs' hold cells (1,046) and the other repair cells (6,491) are
  traced and counted but not cut.
- The memory taps reach some memories after the registers; the trial that
  fixed it (012h) was not kept (*Design review*, A2).
- Setup margin: the top's worst setup at SS is +1.7 ps in sign-off and
  +1.78 ps in the flat check, against +6.8 and +5.88 in release 1.2.
- Dev runs 012b to 012f ran uncommitted edits; 012c, 012d and 012f were
  judged at the tree and global route only, 012b and 012e by the flow's routed
  figures and, for 012e, sign-off's slack, electrical, frozen and equivalence
  checks alone.
- The chains' wire length by clock gate (17.3 to 37.7 mm) is the placement's
  estimate over the scan hops, not a routed figure.
- The eight mutant survivors of release 1.1 that release 1.2 argued to have no
  effect were not taken up again.
