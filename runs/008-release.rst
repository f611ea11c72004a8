Release run
===========

``make signoff THREADS=8 RECORD=1`` in a clean clone of commit 88bd26d, with
an empty build folder: both levels from synthesis to GDS and their views, the
sign-off command on the slice and then on the top, and the project's own
checks. It took 66 minutes and ended ``make signoff: failed``, on the clock
figures alone. ``make handoff`` then packaged the design from the same
build, and ``signoff run --release`` ran on each level in folders of their
own. The routed DEFs of both levels are byte for byte those of dev run 007f
(``runs/007-closure.rst``). Short report excerpts are in ``runs/excerpts/``
(``lzd_slice.txt`` and ``lzd_top.txt`` written by ``scripts/report_excerpt.py``,
``own_checks.txt`` from the run's log); the routed pictures are in
``doc/images/``.

Sign-off
--------

================= =========== ==============================================================
level             verdict     checks
================= =========== ==============================================================
``lzd_slice``     PASS        27 passed; seven not applicable
``lzd_top``       OPEN        28 passed; drc open on its pending ``tool:`` row; five not
                              applicable
================= =========== ==============================================================

Slack by mode and corner (ps; TNS 0 throughout):

========= ======= ========== ========= ========= ========= ========= =========
level     mode    setup SS   setup TT  setup FF  hold SS   hold TT   hold FF
========= ======= ========== ========= ========= ========= ========= =========
slice     func    +55.2      +160.3    +210.0    +24.7     +12.9     +6.3
slice     shift   +379.9     +506.0    +576.0    +24.7     +12.9     +6.3
top       func    +3.2       +91.0     +135.8    +27.5     +16.3     +6.2
top       shift   +1126.2    +1403.5   +1556.4   +27.5     +16.3     +6.2
========= ======= ========== ========= ========= ========= ========= =========

The top's drc failed only rule M4.W.3, 8,564 markers, all of them within the
slices' 40 memories (``make block-drc``): the via pads on the memories' M4
supply pins, which the slice's own DRC passes. This is the pending ``tool:``
row. Every other class is at 0 beyond the stock markers (slice 35,589, top
258,011). LVS, routing and antenna pass at both levels.

The AXI4 valid and ready outputs fall 559.6 ps after ``core_rst_n`` at SS and
278.0 ps at FF, against one period at the pin.

Release runs
------------

``signoff run signoff/LEVEL.toml --release`` on the same build, each into
its own folder:

- ``lzd_slice``: ``SIGNOFF PASS``, 28 passed (the record check against
  ``runs/signoff.csv`` included).
- ``lzd_top``: ``SIGNOFF FAIL``, 29 passed (the record check included) and
  drc failed on the same 8,564 markers of rule M4.W.3, since ``--release``
  admits no pending row. Nothing else was open.

A clean clone of the release commit c1c8e7d ran ``.ci/run`` with an empty HOME
in 19 min 2 s and exited 0.

Hand-off package
----------------

``make handoff THREADS=4`` on the run's build folder first stopped at the
table of the top's port timing: with the reset synchronizers' set and clear
arcs timed, the top's view holds combinational arcs from the resets to the
handshake outputs, which the table's script did not take. Commit e94a87c
takes them, and changes no file that the build reads; the clone was moved to
it and then to 211a26a (the refreshed integration notes), and ``make
handoff`` ran again on the same build. It ended ``handoff: PASS 83 files in
build/handoff, 67 expected ones among them``, 919 MB in all:

================ ======= ==========================================================
folder           size    contents
================ ======= ==========================================================
``lzd_top/``     409 MB  GDS (162 MB), LEF, Liberty at SS, TT and FF, netlist,
                         SPEF at SS, TT and FF (81 MB each, one file, since the kit
                         has one set of rules), constraints and clock figures for
                         func and shift, port timing table, AXI4 pin order
``lzd_slice/``   265 MB  LEF, Liberty at three corners, netlist, SPEF at three
                         corners (88 MB each), constraints and clock figures per
                         mode, port timing table, frozen port budgets
``reports/``     245 MB  flat timing (four sessions) and IR drop of each level and
                         summed at the slices' pins
``scan/``        1.2 MB  chain orders of both levels and the table of all 88 chains
``doc/``         52 KB   integration notes and *Interface*
================ ======= ==========================================================

``make handoff-selftest`` failed the check on a copy without
``lzd_top/lzd_top_fast.lib`` and on a copy whose slice constraints source the
sign-off helper again, each with its named message, and exited 0.

The project's own checks
------------------------

==================== =========================================================
check                result
==================== =========================================================
scan shift           pass: 88 chains, 2,560 cycles, 49,614 flops, longest 595
reset four-state     pass
flat timing          pass in all four sessions, no budget breach
clock figures        fail: slices 0 and 1 at FF, 30.84 and 32.89 ps apart
IR sum               pass: worst 2.13% (VSS at slice 0)
final checks         pass: slice 54.10%, SLVT 0.41% and 0.08%, channels 12.000
                     and 11.904 um
DRC inside slices    pass: 8,564 of 8,564 markers within the slices' memories
==================== =========================================================

Flat timing (ps, setup WNS / hold WNS; no budget breach in any session):

========= =================== ===================
mode      slow                fast
========= =================== ===================
func      +2.48 / +24.65      +135.55 / +6.27
shift     +1089.21 / +24.65   +1533.84 / +6.27
========= =================== ===================

The worst path of each placement, by the registers of its slice and link,
is the same inside every slice in func at slow (+55.03 ps, into the length
table's address). The placements differ on the paths from the top's pins: in
shift at slow the worst path from ``core_rst_n`` into slice 0, nearest the
west pins, has +4,811.0 ps and into slice 3, the farthest, +4,280.8 ps.

Link port registers, top side and slice side together (ps apart):

======= ======== ======== ======== ========
corner  slice 0  slice 1  slice 2  slice 3
======= ======== ======== ======== ========
SS      24.72    26.71    14.09    17.64
FF      30.84    32.89    22.51    22.40
======= ======== ======== ======== ========

The AXI4 port registers are 16.96 ps apart at SS and 13.11 ps at FF, at most
12.41 ps from their mean of 513.06 ps (SS) and 329.42 ps (FF).

Cells placed, by class: slice 40,645 logic, 534 clock tree, 2,557 hold and
2,606 other repair (46,342; 40,228 synthesized); top 26,948 logic, 886 clock
tree, 6,741 hold and 6,354 other repair (40,929; 27,331 synthesized).

Not run or not checked
----------------------

- The clock figures fail as listed; the cause is in ``runs/007-closure.rst``
  and in ``signoff/pending``.
- The flow correlation was run on run 006's layout only, not on this one.
