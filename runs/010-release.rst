Release run with the link clock fixes
=====================================

``make signoff THREADS=8 RECORD=1`` in a clean clone of commit 0e0f503, with
an empty build folder: both levels from synthesis to GDS and their views, the
sign-off command on the slice and then on the top, and the project's own
checks. It took 55 min 16 s and ended ``make signoff: passed``: every own
check passed. ``make handoff`` then packaged the design from the same build,
and ``signoff run --release`` ran on each level in folders of their own. The
routed DEFs equal those of dev run 009d (``runs/009-link-clock.rst``) byte for
byte; the slice's equals run 008's. Short report excerpts are in
``runs/excerpts/`` (``lzd_slice.txt`` and ``lzd_top.txt`` written by
``scripts/report_excerpt.py``, ``own_checks.txt`` from the run's log); the
routed top's pictures are ``doc/images/lzd_top_routed.png`` and the README's
``doc/images/lzd_top.png`` (``make readme-picture`` on the same build).

Sign-off
--------

================= =========== ==============================================================
level             verdict     checks
================= =========== ==============================================================
``lzd_slice``     PASS        27 passed; seven not applicable
``lzd_top``       OPEN        28 passed; drc open on its pending ``tool:`` row; five not
                              applicable
================= =========== ==============================================================

Slack by mode and corner (ps; TNS 0 throughout; setup is the least of the
setup, output setup and recovery checks, hold the least of hold, output hold
and removal):

========= ======= ========== ========= ========= ========= ========= =========
level     mode    setup SS   setup TT  setup FF  hold SS   hold TT   hold FF
========= ======= ========== ========= ========= ========= ========= =========
slice     func    +55.2      +160.3    +210.0    +24.7     +12.9     +6.3
slice     shift   +379.9     +506.0    +576.0    +24.7     +12.9     +6.3
top       func    +6.9       +89.5     +136.5    +28.8     +15.8     +6.1
top       shift   +1294.8    +1517.3   +1635.8   +28.8     +15.8     +6.1
========= ======= ========== ========= ========= ========= ========= =========

The top's worst setup is now ``m_axi_awready`` into the write address port's
skid register (+6.9 ps, func SS), its worst hold ``m_axi_wready`` into the
write data port's skid register (+6.1 ps, FF).

The top's drc failed only rule M4.W.3, 8,553 markers, all of them within the
slices' 40 memories (``make block-drc``): the via pads on the memories' M4
supply pins, which the slice's own DRC passes. This is the pending ``tool:``
row. The deck runs on a drawn share of the die's windows, which is why the
count differs from run 008's 8,564 on the same slices. Every other class is
at 0 beyond the stock markers. LVS, routing and antenna pass at both levels.

The AXI4 valid and ready outputs fall 589.9 ps after ``core_rst_n`` at SS and
291.3 ps at FF (``m_axi_wvalid``), against one period at the pin; 30 ps later
than in run 008, with the top's deeper tree.

Release runs
------------

``signoff run signoff/LEVEL.toml --release`` on the same build, each into
its own folder:

- ``lzd_slice``: ``SIGNOFF PASS``, 28 passed (the record check against
  ``runs/signoff.csv`` included).
- ``lzd_top``: ``SIGNOFF FAIL``, 29 passed (the record check included) and
  drc failed on the same 8,553 markers of rule M4.W.3, since ``--release``
  admits no pending row. Nothing else was open.

A clean clone of commit 0e0f503 ran ``.ci/run`` with an empty HOME in
20 min 35 s and exited 0; a clean clone of commit 1a02794, which names the
release, did the same in 20 min 36 s.

Hand-off package
----------------

``make handoff THREADS=4`` on the run's build folder ended ``handoff: PASS 83
files in build/handoff, 67 expected ones among them``, 918 MB in all:

================ ======= ==========================================================
folder           size    contents
================ ======= ==========================================================
``lzd_top/``     408 MB  GDS (162 MB), LEF, Liberty at SS, TT and FF, netlist,
                         SPEF at SS, TT and FF (81 MB each, one file, since the kit
                         has one set of rules), constraints and clock figures for
                         func and shift, port timing table, AXI4 pin order
``lzd_slice/``   265 MB  LEF, Liberty at three corners, netlist, SPEF at three
                         corners (88 MB each), constraints and clock figures per
                         mode, port timing table, frozen port budgets
``reports/``     244 MB  flat timing (four sessions) and IR drop of each level and
                         summed at the slices' pins
``scan/``        1.2 MB  chain orders of both levels and the table of all 88 chains
``doc/``         52 KB   integration notes and *Interface*
================ ======= ==========================================================

Commit 0e0f503's integration notes still carried run 008's figures. The clone
was then moved to the release commit, which carries run 010's and changes no
file that the build reads, and ``make handoff`` ran again on the same build
to take the new notes into the package and its manifest. The release commit
is 8cb286e; the second ``make handoff`` ended ``handoff: PASS 83 files in
build/handoff, 67 expected ones among them``.

``make scripts-selftest handoff-selftest`` on the same build (53 s) failed
every own check on its bad input, each with its named message, and exited 0:
flat timing on a missing parasitics file, a slowed slice input and an
unexplained untimed port; the clock figures on a slowed slice clock; the IR
sum, the final checks, the DRC inside the slices, scan shift and the
four-state reset check on theirs; and the hand-off check on a copy without
``lzd_top/lzd_top_fast.lib`` and on slice constraints that call the sign-off
command's procedures.

The project's own checks
------------------------

==================== =========================================================
check                result
==================== =========================================================
scan shift           pass: 88 chains, 2,560 cycles, 49,614 flops, longest 595
reset four-state     pass
flat timing          pass in all four sessions, no budget breach
clock figures        pass: link port registers at most 25.47 ps apart (slice
                     1, FF); AXI4 port registers 17.10 ps apart (SS)
IR sum               pass: worst 2.13% (VSS at slice 0)
final checks         pass: slice 54.10%, SLVT 0.41% and 0.07%, channels 12.000
                     and 11.904 um
DRC inside slices    pass: 8,553 of 8,553 markers within the slices' memories
==================== =========================================================

Flat timing (ps, setup WNS / hold WNS; no budget breach in any session):

========= =================== ===================
mode      slow                fast
========= =================== ===================
func      +6.37 / +24.65      +136.52 / +4.32
shift     +1257.94 / +24.65   +1614.71 / +4.32
========= =================== ===================

Inside every slice the worst path of each placement is the same in func at
slow (+55.03 ps, into the length table's address). In shift at slow the worst
path from ``core_rst_n`` into slice 0, nearest the west pins, has +4,793.6 ps
and into slice 3, the farthest, +4,241.3 ps. The flat worst hold at FF is
``m_axi_arready`` into the read address port's ``port_full`` register
(+4.32 ps), 1.8 ps under the top's own sign-off figure for the same class of
path.

Link port registers, top side and slice side together (ps apart):

======= ======== ======== ======== ========
corner  slice 0  slice 1  slice 2  slice 3
======= ======== ======== ======== ========
SS      19.74    23.86    15.38    16.45
FF      22.31    25.47    18.58    17.65
======= ======== ======== ======== ========

The AXI4 port registers are 17.10 ps apart at SS and 13.20 ps at FF, at most
11.96 ps from their mean of 534.85 ps (SS) and 341.78 ps (FF). The top's
clock latency is 537.6 ps at SS and its skew 32.1 ps in sign-off (516 and
30 ps in run 008).

Cells placed, by class: slice 40,645 logic, 534 clock tree, 2,557 hold and
2,606 other repair (46,342; 40,228 synthesized); top 26,896 logic, 891 clock
tree, 8,610 hold and 6,516 other repair (42,913; 27,331 synthesized). Over
the top and four slices 228,281 cells are placed. The top has 1,869 more hold
cells than in run 008 (6,741); the run did not break them down by path class.

Not run or not checked
----------------------

- The flow correlation (``make flow-correlation``) was run on run 006's
  layout only; the link clock's correlation in ``runs/009-link-clock.rst``
  was read on run 009's layout only.
- The 6 ps allowance and the 15% slew margin rest on dev runs 009b and 009c.
- The cause of the top's 1,869 added hold cells was not traced.
