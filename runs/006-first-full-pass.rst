First full pass from a clean checkout
=====================================

``make signoff THREADS=8 RECORD=1`` in a clean clone of commit 0f171b1, with
an empty build folder: both levels from synthesis to GDS and their views, the
sign-off command on the slice and then on the top, and the project's own
checks. It took 72 minutes on eight threads and ended ``make signoff:
failed``. The short report excerpts are in ``runs/excerpts/`` (``lzd_slice.txt``
and ``lzd_top.txt`` written by ``scripts/report_excerpt.py``, ``own_checks.txt``
from the run's log). The same sources built in a second folder gave the same
top DEF and GDS, byte for byte; the routed pictures in ``doc/images/`` come
from that folder.

Runs before it
--------------

Two earlier clean runs of this session decided what went into this one:

- Commit d8cc08b: the slice signed off (``SIGNOFF PASS``, the same GDS as
  this run's). The top's detailed routing stopped at six M3 spacing markers
  at the edge of the south-edge blockage, which reached 0.12 um into the
  first row (at y 1.183 to 1.200 um); the run was stopped. The blockage now
  ends at the core's edge.
- The top of that layout with the blockage fixed, signed off in a build
  folder of its own, failed slack (setup -16.6 ps into a memory address,
  hold -8.8 ps at ``m_axi_wready`` to the W port's skid flag), crossings
  (``core_rst_n`` reaches the slices' reset pins, which are no flip-flops),
  exceptions (two reset bounds matched no path) and lvs (``lzd_slice is not
  drawn as in its library``). Its drc found 8,360 ``M4 may not bend`` and
  8,674 M4 spacing markers. The cause of the last two: the top's GDS took
  the kit's cells and the slice's GDS together, so every kit cell in the
  slice had its shapes twice and ``VIA_VIA45_1_2_58_58``, which the two
  levels draw differently under one name, had both M4 pads everywhere.
  ``flow/block_gds.py`` now leaves the kit's cells empty in the slice's copy
  and renames its vias; the ECO stage (``flow/eco.tcl``) puts a delay cell
  before ends that still miss hold; the slices' reset pins are named as
  crossings that the slice's own sign-off checks; the two dead bounds went.

Sign-off
--------

================= =========== ========================================================
level             verdict     checks
================= =========== ========================================================
``lzd_slice``     PASS        26 passed; eight not applicable
``lzd_top``       FAIL        27 passed; drc and slack failed; five not applicable
================= =========== ========================================================

Slack by mode and corner (ps; TNS 0 where not given):

========= ======= ============== ================ ============= ===============
level     mode    setup slow     hold slow        setup fast    hold fast
========= ======= ============== ================ ============= ===============
slice     func    +64.4          +31.9            +199.0        +9.2
slice     shift   +1548.8        +31.9            +1758.7       +9.2
top       func    -19.3 (TNS     +21.0            +139.7        -2.1 (TNS -6.2,
                  -49.7, 5 ends)                                9 ends)
top       shift   +1251.4        +21.0            +1615.1       -2.1 (the same
                                                                9 ends)
========= ======= ============== ================ ============= ===============

The top's setup miss runs from ``u_core_reset_sync.u_stage2`` to
``g_slice[2].u_link.command_held`` through ten hold cells, about 300 ps at
the slow corner. Those cells serve the paths from the slice into the same
register: the clock figures below show the top's link registers clocked 76
to 86 ps after the slices' at the slow corner. The top's tree balances its
registers against the slices' mean register latency as their timing views
give it, and the slices' port registers stand earlier than that. The hold
misses are nine data inputs of one output buffer memory, which the flow's
extraction reads at +6.7 ps and sign-off at -2.1 ps, so neither the routed
repair nor the ECO stage (no cell added at either level) saw them.

The top's drc fails only on rule M4.W.3, with 7,813 markers in 379 of 1,891
windows, all on the slices' via pads over their memories' M4 supply pins: the
top's deck takes only its own memories as their LEF pins. This is listed as a
limit of the sign-off command, and ``make block-drc`` stands in (all 7,813
markers lie within the 40 memories of the four slices). The other markers
are of classes that stock blocks also show (256,873 at the top, 37,874 in the
slice).

Other figures of the run: slice 40,228 cells synthesized, 56,574 placed,
9,511 registers, utilization 58.15%, power 55.24 mW, IR drop 0.30% (2.08 mV),
clock latency 235 ps and skew 33 ps, port skew 15 ps. Top 27,228 cells
synthesized, 43,912 placed (187,689 over all levels), 11,608 registers,
utilization 77.49%, power 263.4 mW, IR drop 1.90% (13.3 mV, limit 2.0),
clock latency 585 ps and skew 26 ps, port skew 10 ps. Router markers 0 at
both levels; LVS passes at both. Coverage 98.92% of lines and 98.30% of
branches (slice), 99.17% and 98.52% (top). Mutants: slice 26 of 30 and 18 of
20 control (one more proved equivalent); top all 100% and control 75%.
Workload rate 15.19 bytes per cycle.

The flow's own slack at each stage (worst over slow and fast, ps):

============= ================ ================
stage         slice            top
============= ================ ================
clock tree    +5.09 / +1.14    +5.68 / +1.53
global route  +15.58 / +2.51   +1.41 / -13.73
routed        +22.71 / +3.87   +4.99 / +2.28
ECO           no cell added    no cell added
============= ================ ================

The flow reads the top 22 to 24 ps better in setup than sign-off does; the
routed repair's 20 ps setup margin at the top was not reached.

Own checks
----------

- Scan shift through all 88 chains of the top, the slices' included (49,614
  flops, longest 595): pass. Four-state reset check: pass.
- Flat timing: fails in all four sessions. func slow: setup -155.1 ps (TNS
  -405.9 ps, 15 ends), hold -33.8 ps (TNS -195.8 ps, 12 ends), 32 budget
  breaches; func fast: setup +134.0 ps, hold -15.5 ps, no breach; shift slow
  and fast: hold -33.8 and -15.5 ps, 162 and 132 breaches (the slices' reset
  and scan ports against 4,000 ps). Part of this is the check's own: the
  top's bound on the slices' reset pins is dropped in a flat design (the
  worst setup, ``core_rst_n`` into slice 3's reset synchronizer), and the
  AXI4 budgets count from the mean over the top's and the slices' flops
  (the AXI4 outputs at -19.7 to -31.2 ps, the ready inputs' hold). The link
  registers' misses (-18.2 ps at ``g_slice[2].u_link.command_held``) are the
  sign-off miss.
- Clock figures: link port registers 90.6 to 100.4 ps apart at the slow
  corner and 28.3 to 42.6 ps at the fast one, against 30 ps; AXI4 port
  registers 13.2 and 7.0 ps apart.
- IR drop summed over the levels: worst 2.19% (VSS at slice 0: 1.90% at the
  top plus 0.30% in the slice), limit 3%: pass.
- SLVT share: slice 0.27% of cells, top 0.05%: pass. Channels 12.000 and
  11.904 um: pass. Slice utilization 58.15% against 54% (at most 55%): fail.
- DRC markers inside the slices: all 7,813 within the memories: pass.

``make scripts-selftest`` on this run's files (commit edc9d3c) exited 0:
each check failed on its bad input. Flat timing without the slice's slow
parasitics (missing input) and with the slice's ``in_valid`` net at ten
thousand times its resistance (``in_valid`` takes 809.9 to 864.9 ps of its
560 ps budget); clock figures at the fast corner with the top's wire into
slice 2's clock pin at a hundred times its resistance (134.45 ps apart); IR
sum with 30 mV less at one pin (6.007%), a file without a voltage column and
no slice report; final checks on a slice swapped to SLVT, slice 1 moved
0.5 um and a missing DEF; block DRC with one more marker in the top's strip.
Two self-tests were added after it (commit after edc9d3c) and fail as they
must: the scan shift with the first chain flop's scan input of the top's
netlist tied low (chain 72: ``scan_out[72] never changes``), and the
four-state reset check on the RTL with ``m_axi_bready`` driven unknown
(``BENCH FAIL 1 control outputs unknown after reset``).

What this run decided
---------------------

The slice is signed off. The top misses by the link registers' clock offset
and by the gap between the flow's and sign-off's extraction; both are
listed in ``signoff/pending`` with their figures. The next step is to
balance the top's tree on the slices' port registers rather than their
mean, and to aim the top's repairs with the sign-off's parasitics.
