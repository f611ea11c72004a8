Releases
========

Release 1.10
------------

Release 1.10 of Chartreuse-LZD is release 1.9 with one step added to the
top's ECO stage (``runs/021-port-hold.rst``). Release 1.9 left two AXI4 inputs
under the project's aim of +10 ps of setup at SS and +3 ps of hold at FF and
TT: the write address port's full and skid flags, which shared a delay cell
at ``m_axi_awready`` that only the skid flag needed. On the routed top the
ECO stage now takes such a shared hold cell out of an AXI4 input path and
pads only the ends that need hold, and sets the hold cells and registers of
every AXI4 input path short of either aim for both; it keeps 5 ps of hold at
the ports, 2 ps over the aim. Every one of the 277 ends meets the aim, with
at least +13.3 ps of setup at SS and +5.9 ps of hold at FF, and the ready
flags' least room rises from 17.4 to 28.5 ps. Everything else measures as in
release 1.9; the top's worst hold at FF is now +2.7 ps, on a register path.

Release 1.10 is commit 903e527. Its design and flow are those of commit
721196d, built by ``make signoff`` from a clean clone (run 021) and packaged
by ``make handoff`` in that clone (85 files, the 69 expected among them;
``make handoff-selftest`` exits 0). The 1.2 GHz grade was not laid out again:
its figures are release 1.7's (run 018).

Sign-off
~~~~~~~~

=================== =============================================== =======================================
level               verdict                                         run
=================== =============================================== =======================================
``lzd_slice``       ``SIGNOFF PASS``, 27 checks passed              run 021
``lzd_top``         ``SIGNOFF OPEN``, 29 passed, drc open           run 021
                    (``tool:``, in ``signoff/pending``)
``lzd_slice_1200``  ``SIGNOFF PASS``, 27 checks passed              run 018
``lzd_top_1200``    ``SIGNOFF FAIL``, 28 passed, slack failed, drc  run 018
                    open
=================== =============================================== =======================================

The 1.0667 GHz design is not signed off, because the top's DRC stays open on
the rule M4.W.3 (``tool:``; ``make block-drc`` holds all 8,306 markers within
the slices' 40 memories). Every other check of both levels passes: setup and
hold at every mode and corner (top +13.3 ps of setup at SS, +2.7 ps of hold
at FF), sign-off's port skew (at most 24.5 ps), and the static drop (top
1.52%, summed 1.78%). Every own check passes, flat timing (the worst link
input at 497.0 of 560 ps), the clock figures (links within 20.3 ps) and the
AXI4 room among them.

Release 1.9
-----------

Release 1.9 of Chartreuse-LZD is release 1.8 with one change of the top's
flow (``runs/020-port-aim.rst``): the ECO stage's setup step and its recovery
of hold cells aim at 12 ps of setup, 2 ps over the AXI4 ports' aim of 10 ps,
since the flow's session read seven AXI4 input ends 0.9 to 1.0 ps better
than sign-off. The AXI4 inputs under the aim of +10 ps of setup and +3 ps of hold
fall from 10 to 2, the write address port's full and skid flags, which share
a delay cell on ``m_axi_awready``. Everything else measures as in release
1.8.

Release 1.9 is commit fd18c1e. Its design and flow are those of commit
b708f2e, built by ``make signoff`` from a clean clone (run 020) and packaged
by ``make handoff`` in that clone (85 files, the 69 expected among them;
``make handoff-selftest`` exits 0). The 1.2 GHz grade was not laid out again:
its figures are release 1.7's (run 018).

Sign-off
~~~~~~~~

=================== =============================================== =======================================
level               verdict                                         run
=================== =============================================== =======================================
``lzd_slice``       ``SIGNOFF PASS``, 27 checks passed              run 020
``lzd_top``         ``SIGNOFF OPEN``, 29 passed, drc open           run 020
                    (``tool:``, in ``signoff/pending``)
``lzd_slice_1200``  ``SIGNOFF PASS``, 27 checks passed              run 018
``lzd_top_1200``    ``SIGNOFF FAIL``, 28 passed, slack failed, drc  run 018
                    open
=================== =============================================== =======================================

The 1.0667 GHz design is not signed off, because the top's DRC stays open on
the rule M4.W.3 (``tool:``; ``make block-drc`` holds all 8,306 markers within
the slices' 40 memories). Every other check of both levels passes: setup and
hold at every mode and corner (top +7.1 ps of setup at SS, +1.4 ps of hold at
FF), sign-off's port skew (at most 24.5 ps), and the static drop (top 1.52%,
summed 1.78%). Every own check passes, flat timing (the worst link input at
497.0 of 560 ps) and the clock figures (links within 20.3 ps) among them.

Release 1.8
-----------

Release 1.8 of Chartreuse-LZD lays the 1.0667 GHz design out again, with the
top's flow mended where release 1.7's layout of the repaired RTL had lost
three timing figures that release 1.5 met (``runs/019-timing-margins.rst``).
The RTL, the testbench, the constraints' budgets and the supply are release
1.7's.

- Sign-off's port skew at FF: the read data registers' early clock branch
  hung on the tree's root behind ten delay cells and led the mean by 48.5 ps
  at FF. A clock gate's branch now follows the tree as far as it can, and
  the tree step and the routed trim hold every early register within 40 ps
  of the mean at SS and FF. Sign-off's port skew is now at most 24.5 ps.
- The slices' link budgets: the top's repair had used delay cells as
  buffers on links into the slices. The ECO stage's link step now runs at
  both grades and may give such a cell a buffer's master. The worst link
  input takes 496.9 of the slices' 560 ps in flat timing.
- Slice 3's link clock: the routed trim now also sizes each side's branch
  buffer. Every slice's link port registers lie within 20.3 ps at SS and
  16.9 ps at FF.
- The layout-mode bound on the slices' outputs leaves out the unloaded
  ``in_ready`` pins at 1.0667 GHz too, and a hold cell for an end of a
  register path goes at the end pin where setup pays for it.

Release 1.8 is commit 3ccdc0a. Its design and flow are those of commit
249384a, built by ``make signoff`` from a clean clone (run 019) and packaged
by ``make handoff`` in that clone (85 files, the 69 expected among them;
``make handoff-selftest`` exits 0). The 1.2 GHz grade
was not laid out again: its figures are release 1.7's (run 018). The
metal-only change of release 1.5 and its scripts stand outside the build and
run at commit 9fb74c2.

Sign-off
~~~~~~~~

=================== =============================================== =======================================
level               verdict                                         run
=================== =============================================== =======================================
``lzd_slice``       ``SIGNOFF PASS``, 27 checks passed              run 019
``lzd_top``         ``SIGNOFF OPEN``, 29 passed, drc open           run 019
                    (``tool:``, in ``signoff/pending``)
``lzd_slice_1200``  ``SIGNOFF PASS``, 27 checks passed              run 018
``lzd_top_1200``    ``SIGNOFF FAIL``, 28 passed, slack failed, drc  run 018
                    open
=================== =============================================== =======================================

The 1.0667 GHz design is not signed off, because the top's DRC stays open on
the rule M4.W.3: the sign-off command's DRC of the top takes the top's own
memories as their LEF pins but not the memories inside the slices, so the
slices' via pads on those memories' M4 supply pins stand alone (``tool:``;
``make block-drc`` holds all 8,553 markers within the slices' 40 memories). Every other check of
both levels passes: setup and hold at every mode and corner (top +7.0 ps of
setup at SS, +1.8 ps of hold at FF), sign-off's port skew, and the static
drop (top 1.52%, summed 1.78%). Every own check passes, flat timing and the
clock figures among them. Ten of the 277 AXI4 inputs fall short of the
project's aim of +10 ps of setup and +3 ps of hold, which release 1.7's
layout met; each meets sign-off (*Integration*, Open items).

Release 1.7
-----------

Release 1.7 of Chartreuse-LZD repairs three faults of the RTL and puts the
top's supply on a bump array that a package builds (``runs/017-repair.rst``,
``runs/018-grade-repair.rst``). Both levels of both grades are laid out again
from synthesis from the repaired copy: ``rtl/`` and ``tb/`` with the error
interrupt, the interrupt fix and the repair (``eco/repair_rtl.patch``,
``eco/repair_tb.patch``).

- The AXI4 write master no longer waits for AWREADY before WVALID: the W
  order queue is pushed at the grant, so a slave that waits for WVALID before
  AWREADY, as AMBA AXI4 A3.3.1 allows, no longer hangs the port. W bursts go
  out in AW order.
- The words of both crossing queues keep their entries through a reset of
  the writing domain, so COMP_HEAD never shows an entry that no chunk
  produced, and a lone cfg reset never hands the core side a descriptor that
  software did not push.
- A match past match_count has no offset symbol; it is no longer checked for
  its offset, and the chunk ends with ``SIZE_MISMATCH``.
- The top's supply assumes copper pillar bumps 80 um apart, VDD and VSS
  alternating, with 40 um pads, and its M8 and M9 straps are 1.8 um wide, a
  pair every 6 um (*Floorplan*, Power grid; *Integration*, Power).
- The tree, gate, port-pick and ECO settings that the 1.2 GHz grade brought
  are now both grades' settings, since the repaired slice's tree came later
  and took the top's AXI4 write-port ready ends past their setup at
  1.0667 GHz.

Release 1.7 is commit 370949a. Its design and flow are those of commit
39a93f0, built by ``make signoff`` in run 017 from a clean clone and packaged
by ``make handoff`` in that clone (85 files, the 69 expected among them;
``make handoff-selftest`` exits 0); the grade's are those of run 018 (commit
cd3f311, with the same effective settings). The metal-only
change of release 1.5 and its scripts stand outside the build and run at
commit 9fb74c2.

Sign-off
~~~~~~~~

=================== =============================================== =======================================
level               verdict                                         run
=================== =============================================== =======================================
``lzd_slice``       ``SIGNOFF PASS``, 27 checks passed              run 017
``lzd_top``         ``SIGNOFF FAIL``, 28 passed, clocks and drc     run 017
                    failed, both since in ``signoff/pending``
``lzd_slice_1200``  ``SIGNOFF PASS``, 27 checks passed              run 018
``lzd_top_1200``    ``SIGNOFF FAIL``, 28 passed, slack failed, drc  run 018
                    open
=================== =============================================== =======================================

The 1.0667 GHz design is not signed off. Its slice passes. Its top meets
setup and hold at every mode and corner (+15.8 ps of setup at SS, +1.5 ps of
hold), every AXI4 input meets the aim of +10 ps of setup and +3 ps of hold,
and the static drop is 1.52% at the top and 1.78% summed on the new bump
array; it fails sign-off's port skew at FF (48.5 ps against 46.9 ps, the
read data registers' early branch) and the DRC rule M4.W.3 inside the slices
(``tool:``). The own checks find seven link inputs over the slices' budget in
flat timing and slice 3's links 30.3 ps apart at SS; ``make signoff`` ended
failed. All stand in ``signoff/pending``.

The 1.2 GHz grade (run 018) signs its slice off; its top fails hold at 28
AXI4 input ends, -9.0 ps at FF at the write port's ready (``signoff/pending``).

The package in ``build/handoff/`` (``make handoff`` in run 017's clone) holds
the top's GDS with each slice drawn once, both levels' LEF, Liberty at SS, TT
and FF, netlists and sign-off parasitics, constraints per mode, the slice's
budgets, the clock figures, the AXI4 pin order, the scan chains, the spare
lists, the flat timing and IR reports, and a manifest with checksums.

Release 1.6
-----------

Release 1.6 of Chartreuse-LZD adds the 1.2 GHz grade: ``core_clk`` at
833.3 ps, for the SoC's faster memory bin, with AXI4 budgets of 541.7 ps
(``runs/016-grade-1200.rst``). Its function is the fixed copy's (``rtl/``
with ``eco/rtl.patch`` and ``eco/irq_rtl.patch``), and both levels are laid
out again from synthesis at the new period in release 1.5's outlines, pin
places, frame and spare cells, in ``build/g1200`` (``make signoff-1200``).
Release 1.5 stays the 1.0667 GHz design and rebuilds at the head by ``make
signoff``, byte for byte in both levels' DEFs.

- The slice: synthesis at 833.3 ps closes it with the locked RTL and no
  copied register. Its tree is built for its sinks, which brings its port
  registers' clock 23 ps earlier at SS.
- The slice's budgets are derived again with the derate on the links'
  unshared clock paths (*Interface*, Slice ports): 500 ps to the top, 356 ps
  for ``out_ready``, and the top may take the data outputs 20 ps before the
  mean.
- The top: its tree is built for its sinks, the clock gates keep masters
  with a short enable setup, the flow reads the ports' setup from the
  register that sign-off picks at SS, the global-route estimate reads the
  kit's extraction rules, and the ECO stage gives the cells of short paths,
  and of the links that come near the slices' budgets, the master of their
  function that is fastest, SLVT only off hold-critical paths.
- Every AXI4 end meets sign-off's 0 at the grade; the aim of +10 ps of setup
  and +3 ps of hold is missed at 17 ends (*Integration*, AXI4 ports at the
  1.2 GHz grade).

Release 1.6 is commit 6c2c8b1. Its design and flow are those of commit
3c4df70, built by ``make signoff-1200`` in run 016 from a clean clone, and
packaged by ``make handoff-1200`` in that clone with commit 8423f20's view
step. The release commit adds records and documents only.

Sign-off
~~~~~~~~

=================== =============================================== =======================================
level               verdict                                         run
=================== =============================================== =======================================
``lzd_slice_1200``  ``SIGNOFF PASS``, 28 checks passed              run 016; ``--release``: PASS, 29
``lzd_top_1200``    ``SIGNOFF OPEN``, 30 passed, drc open           run 016
=================== =============================================== =======================================

The grade's slice is signed off. Its top is open on the DRC rule M4.W.3 alone,
on the via pads of the memories inside the slices (``tool:``; 8,553 markers,
all within the slices' 40 memories by ``make block-drc``). Every other check
of both levels passes, and every own check passes but the threshold flavour
report, which finds one SLVT cell at +7.37 ps of hold at FF against its 10 ps
rule and cannot read sign-off's activity for its power part
(``signoff/pending``). ``make signoff-1200`` therefore ended failed.

At the grade the top has +2.8 ps of setup at SS and +0.7 ps of hold at FF
(release 1.5 at its own period: +13.4 and +4.5), flat timing passes in all
four sessions on the grade's budgets, the links lie at most 23.9 ps apart,
the static drop is 2.11% at the top and 2.40% summed, and the power at TT is
293.3 mW.

Contents
~~~~~~~~

The package in ``build/g1200/handoff/`` holds the grade's GDS of the top with
each slice drawn once, both levels' LEF, Liberty at SS, TT and FF, netlists
and sign-off parasitics, constraints per mode written with ``LZD_GRADE=1200``,
the slice's budgets, the clock figures, the AXI4 pin order, the scan chains,
the spare lists of both levels, the flat timing and IR reports, and a README
that names the grade, its period, budgets and IR limits.


Release 1.5
-----------

Release 1.5 of Chartreuse-LZD gives every AXI4 input room for setup and hold,
lays the top's base out again and makes the interrupt fix again on it as a
metal-only change (``runs/014-axi-input-room.rst``).

- The AXI4 inputs: the registers that capture them, or the read data bank's
  clock gate, run on early clock branches 20 ps ahead of the registers' mean
  at SS (*Floorplan*, AXI4 input registers). Every AXI4 input end now has at
  least +13.4 ps of setup at SS and +4.5 ps of hold at FF (release 1.4: -11.2
  ps of hold at ``port_full``).
- The flow reads these ends as sign-off does: the port budgets' reference
  register is picked on the wires, at FF, and the ECO stage reads the routed
  top as sign-off extracts it for its slew repair, trims and hold rounds. Its
  margins are 5 ps at memory and port ends and 2% of slew.
- The base: the top laid out again by its full flow with its spare cells,
  signed off under ``signoff/lzd_top_r15.toml``. The slice is release 1.4's
  (its DEF byte for byte), and the top keeps its outline, pins, pin order,
  slices' places, channels and function.
- The edited top: the same four spare cells of group ``spare_g13`` and the
  same pin move, derived again from the new base's netlist, 11 nets routed
  again, every other wire, cell and fill of the base kept, signed off under
  ``signoff/lzd_top_r15_eco.toml``. The change's wiring now keeps the clock
  nets' spacing rule, which the router's check did not weigh. This is the top
  that the package holds.

Release 1.5 is commit bed87c8. Its design and flow are those of commit
17fb6a9, built by ``make signoff`` in run 014 from a clean clone and packaged
by ``make handoff-metal``. The release commit adds records and documents
only. Releases 1.1 to 1.4 rebuild from their own commits.

Sign-off
~~~~~~~~

=================== =============================================== =======================================
level               verdict                                         run
=================== =============================================== =======================================
``lzd_slice``       ``SIGNOFF PASS``, 28 checks passed              run 014; ``--release``: PASS, 29
base top            ``SIGNOFF OPEN``, 30 passed, drc open           run 014; ``--release``: FAIL, drc alone
edited top          ``SIGNOFF OPEN``, 30 passed, drc open           run 014; ``--release``: FAIL, drc alone
=================== =============================================== =======================================

The slice is signed off. The tops are open on the DRC rule M4.W.3 alone, on
the via pads of the memories inside the slices (``tool:``; 8,306 markers on
each top, all within the slices' 40 memories by ``make block-drc``). Every
other check passes at both tops, flat timing in all four sessions, the
equivalence of the edited top with the fixed RTL's synthesis and the frozen
base layers, clock tree and upper layers included.

The edited top against releases 1.4 (run 013) and 1.3 (run 012), ps: setup
at SS +13.4 (+12.6, +1.7), hold at FF +4.5 (-11.2, +3.2), at TT +13.8 (-3.8,
+15.3), sign-off's shift setup figure ``setup_slack_shift_SS_ns`` +1328.3
(+1319.6, +1106.5). The least room of an AXI4 input, setup at SS plus about
twice the hold at FF, is +29.5 ps (+0.4, +26.6). The link port registers lie
at most 24.0 ps apart, the AXI4 port registers at most 24.3 ps from their
mean, the summed static drop is 2.15% and the power at TT 260.5 mW.
``frozen`` passes 12 of 12 items and the goals 6 of 6: no cell added, moved,
resized or removed, 11 nets rerouted against the derived bound of 11.

Contents
~~~~~~~~

The package in ``build/metal_eco/handoff/`` holds the same files as release
1.4's, for the new base and its edited top.

Release 1.4
-----------

Release 1.4 of Chartreuse-LZD puts spare cells into both levels and fixes the
enable swap of ``irq`` as a metal-only change of the routed top that uses only
those spares (``runs/013-spares-metal-eco.rst``).

- The base: both levels laid out again by their full flows with spare groups
  (*Floorplan*, Spare cells), release 1.2's function (``rtl/`` with
  ``eco/rtl.patch``), the slice's outline, pins and budgets and the top's
  frame as in release 1.3. The base is signed off under
  ``signoff/lzd_slice.toml`` and ``signoff/lzd_top_r14.toml``.
- The link clock: the ECO stage's clock trim reads the routed top as sign-off
  extracts it, so the flow's and sign-off's readings of the slices' clock now
  agree within 0.1 ps.
- The fix (``eco/irq_rtl.patch``, ``eco/irq_tb.patch``): both terms of ``irq``
  cross as one level, so ``irq`` no longer falls across a CTRL write while a
  term holds (*Interface*, Interrupt). The completion term now takes 1
  ``cfg_clk`` cycle plus 4 ``core_clk`` cycles.
- The edited top: four spare cells of one group and one moved pin on the
  base's routed top, 11 nets routed again on M1 to M6 and every other wire,
  cell and fill of the base kept, signed off under
  ``signoff/lzd_top_r14_eco.toml``. This is the top that the package holds.

Release 1.4 is commit e6d0de1. Its design and flow are those of commit
6cce66c, built by ``make signoff`` in run 013 from a clean clone and packaged
by ``make handoff-metal``. The release commit adds records and documents
only. Releases 1.1 to 1.3 rebuild from their
own commits.

Sign-off
~~~~~~~~

=================== =============================================== =======================================
level               verdict                                         run
=================== =============================================== =======================================
``lzd_slice``       ``SIGNOFF PASS``, 28 checks passed              run 013; ``--release``: PASS, 29
base top            ``SIGNOFF OPEN``, 29 passed, drc and slack open run 013; ``--release``: FAIL, drc and slack
edited top          ``SIGNOFF OPEN``, 29 passed, drc and slack open run 013; ``--release``: FAIL, drc and slack
=================== =============================================== =======================================

The slice is signed off. Neither top is. Both keep the DRC rule M4.W.3 on the
via pads of the memories inside the slices (``tool:``; 8,252 markers on the
base, 8,252 on the edited top, all within the slices' 40 memories by
``make block-drc``), and both miss hold at three AXI4 read-address port ends,
worst ``m_axi_arready`` into ``u_read_engine.u_ar_port.port_full`` by 11.2
ps at FF (3.8 ps at TT). Release 1.3's top met hold there. The spare groups
moved the placement, and the window of hold at FF plus setup at SS on that
path narrowed from about 26 ps to 12 ps; three fixes were tried and none
closed it (``runs/013-spares-metal-eco.rst``). The misses stand in
``signoff/pending``, and flat timing fails on the same three ends. Every other
check passes at both tops, equivalence of the edited top with the fixed RTL's
synthesis and the frozen base layers, clock tree and upper layers included.

The edited top against release 1.3 (run 012) and its base (ps): setup at SS
+12.6 (release 1.3 +1.7, base +12.9), hold at FF -11.2 (release 1.3 +3.2,
base -11.2), sign-off's shift setup figure ``setup_slack_shift_SS_ns``
+1319.6 (+1106.5). The link port registers lie at most 22.9 ps apart (28.5 in
release 1.3), the AXI4 port registers 22.7 ps at SS, the summed static drop
is 2.15% (2.13%) and the power at TT 260.5 mW (259.4). ``frozen`` passes 12
of 12 items and the goals 6 of 6: no cell added, moved, resized or removed,
11 nets rerouted against the derived bound of 11, and V6 to M9 unchanged.
The own checks pass on the edited top but flat timing at the fast corner:
scan shift through all 88 chains (49,839 flops), the four-state reset check
on the fixed RTL, the spare check with the four used spares, and the
interrupt structure check.

Contents
~~~~~~~~

The package in ``build/handoff/`` holds the edited top's GDS, LEF, Liberty,
netlist, parasitics, constraints, clock figures and scan chains, the slice's
files from the base, the spare lists of both levels (``spares/``, the four
spares that the fix took marked as used) and the metal-only change's report
(``reports/metal_eco.rpt``), with *Interface* and the integration notes.

Release 1.3
-----------

Release 1.3 of Chartreuse-LZD is release 1.2's function (``rtl/`` with
``eco/rtl.patch``) on a top laid out again by the full flow from the patched
design, with the causes of most of its hold cells removed
(``runs/012-area-recovery.rst``). The top keeps release 1.2's outline, pins,
pin order and the places of its slices and memories; its cells, clock tree
and routing are new, and the ECO's cells are ordinary cells of the netlist.
The slice, its views and its port budgets are release 1.2's, byte for byte.
The top's hold cells fall from 8,610 to 1,718:

- hold repair pads only the ends that miss the flow's hold margin and aims
  them at it, where it had padded narrowly met ends and aimed past the
  margin;
- each scan chain keeps the flops of one clock gate together, so that few
  hops cross between clock-gating branches;
- the link allowance of the slices' clock is 1.0 ps, set from the flow
  correlation on the new flow's first routed top (on the released top,
  sign-off reads the slices' side up to 7.0 ps later than that covers; the
  link figures pass).

The top is signed off under ``signoff/lzd_top_r13.toml``; releases 1.1 and
1.2 rebuild from their own commits, and release 1.2's ECO stage is no longer
in the tree. The design and flow are those of commit 33ca41e, built by
``make signoff`` in run 012 from a clean clone and packaged by ``make
handoff``. The release commit adds the records and documents only.

Contents
~~~~~~~~

The package in ``build/handoff/`` holds what release 1.2's holds, made from
the new top: its GDS, LEF, Liberty, netlist, parasitics, constraints, clock
figures and scan chains (the top's 24 chains reordered by clock gate, longest
517), with *Interface* and the integration notes of this release. The
slice's files are release 1.2's.

Sign-off
~~~~~~~~

============== ============================================ ===================================
level          verdict                                      run
============== ============================================ ===================================
``lzd_slice``  ``SIGNOFF PASS``, 28 checks passed           run 012; ``--release``: PASS, 29
top            ``SIGNOFF OPEN``, 30 checks passed, drc open run 012; ``--release``: FAIL, drc
============== ============================================ ===================================

The slice is signed off. The top is not: its one open check is the DRC rule
M4.W.3 on the via pads of the memories inside the slices, as in releases 1.1
and 1.2 (tried again with sign-off 1.6d: 8,263 markers), and ``make
block-drc`` holds every marker to the slices' 40 memories. Equivalence with
the patched synthesis, the frozen frame, the bench on the patched RTL and the
routed netlists, coverage and the mutants pass. Setup and hold are met at
every mode and corner (top: +1.7 ps setup at SS, +3.2 ps hold at FF, against
+6.8 and +6.3 ps in release 1.2), timing across both levels passes in all
four sessions, and every one of the project's own checks passes, the scan
shift through all 88 chains (49,617 flops) included.

Open items
~~~~~~~~~~

They stand in ``signoff/pending`` with their figures:

- the top's DRC rule M4.W.3 (8,263 markers), under ``lzd_top_r13``, a limit of
  the sign-off command, for which the DRC inside the slices stands in.

Also open (``runs/012-area-recovery.rst``): the link allowance, which
sign-off's reading on the released top exceeds by up to 7.0 ps; the AXI4
inputs' 1,046 hold cells,
which the frozen budgets, OCV on the tree's latency and the top's worst setup
paths on the same inputs leave; the other repair cells (6,491), not cut; the
memory taps, which reach some memories after the registers; the smaller
setup margin; the eight mutant survivors of release 1.1 argued to have no
effect at the ports; and a lone 32 ns core reset, which the bench draws but
does not force.

Release 1.2
-----------

Release 1.2 of Chartreuse-LZD adds the error interrupt: CTRL[1] ERR_IRQ_EN,
and a second term of ``irq`` that holds while ERR_IRQ_EN is set and
PUSH_DROPPED or CORE_RESET is set (*Interface*, Interrupt). It is an ECO on
release 1.1's routed top. The RTL in ``rtl/`` and every script of release
1.1 are unchanged, so make rebuilds release 1.1's routed DEFs byte for byte.
The change is ``eco/rtl.patch``, with its tests in ``eco/tb.patch``, and the
layout stage ``flow/functional_eco.tcl`` makes it on the routed top with 14
cells and 37 rerouted nets, no start cell moved
(``runs/011-error-irq-eco.rst``). The slice, its views and its port budgets
are release 1.1's.

The design and flow are those of commit 06536b6, built by ``make signoff`` in
run 011 from a clean clone and packaged by ``make handoff-eco``. The release
commit, 59ac081, adds the records and documents only.

Contents
~~~~~~~~

The package in ``build/eco/handoff/`` holds what release 1.1's holds (below),
made from the edited top: its GDS, LEF, Liberty, netlist, parasitics,
constraints, clock figures and scan chains (88 chains, three of the top's one
flop longer), with *Interface* and the integration notes of this release.
The slice's files are release 1.1's.

Sign-off
~~~~~~~~

============== ============================================ ===================================
level          verdict                                      run
============== ============================================ ===================================
``lzd_slice``  ``SIGNOFF PASS``, 28 checks passed           run 011; ``--release``: PASS, 29
edited top     ``SIGNOFF OPEN``, 30 checks passed, drc open run 011; ``--release``: FAIL, drc
============== ============================================ ===================================

The slice is signed off. The edited top (``signoff/lzd_top_eco.toml``) is not:
its one open check is the DRC rule M4.W.3 on the via pads of the memories
inside the slices, as in release 1.1, and ``make block-drc`` on the edited
top holds all 8,553 markers to the slices' 40 memories. Equivalence with the
patched copy's synthesis, the frozen table (no start cell moved, 14 cells
added, 37 nets rerouted) and the bench on the patched RTL and both netlists
pass. Setup and hold are met at every mode and corner (top: +6.8 ps setup at
SS, +6.3 ps hold at FF), timing across both levels passes in all four
sessions, and every one of the project's own checks passes on the edited top,
the scan shift through all 88 chains (49,617 flops) included.

Open items
~~~~~~~~~~

They stand in ``signoff/pending`` with their figures:

- the top's DRC rule M4.W.3 (8,553 markers), under ``lzd_top`` and
  ``lzd_top_eco``, a limit of the sign-off command, for which the DRC inside
  the slices stands in.

Also open (``runs/011-error-irq-eco.rst``): eight mutant survivors of release
1.1 argued to have no effect at the ports, the ECO stage's 6 ps link
allowance, which sign-off's reading exceeds by up to 2.34 ps (the link
figures still pass), and the untraced 1,869 hold cells of run 010's top. A
CTRL write that swaps the two enables while both terms hold drops ``irq``
for up to a ``cfg_clk`` cycle (*Interface*, Interrupt).

Release 1.1
-----------

Release 1.1 of Chartreuse-LZD is the hard block ``lzd_top`` with four
placements of the hardened slice ``lzd_slice``. Its design and flow are those
of commit 0e0f503, built by ``make signoff`` in run 010 from a clean clone and
packaged by ``make handoff``. The release commit, 8cb286e, adds the records
of that run and the documents; it changes no file that synthesis, the layout or
sign-off reads. The chip team integrates the block as the integration notes
(*Integration*) describe.

Against release 1.0 (commit c1c8e7d, run 008), the RTL, the slice's layout
and its views are unchanged. The top's clock tree was rebuilt so that the
slices' link port registers and the top's meet at both corners: repeaters on
the trunk's arms, the slice's latency read at the slew of the top's clock at
its pin, and a trim of the slices' clock on the routed layout
(``runs/009-link-clock.rst``). The top's ECO stage also repairs slew at a 15%
margin. The top's clock latency rose from 516 to 538 ps at SS, and its
timing views changed with it.

Contents
~~~~~~~~

The package in ``build/handoff/`` holds:

- the top's GDS with each slice drawn once, its abstract (LEF) and its timing
  views at the slow, typical and fast corners;
- the slice's abstract and views, and its port budgets for all four
  placements;
- the scan-inserted netlists of both levels and sign-off's parasitics of each
  at SS, TT and FF;
- self-contained constraints of each level in ``func`` and ``shift``, every
  port delay a number from a named register, with the clock arrival that it
  counts from;
- the clock arrival at each level's registers and port registers per corner;
- the AXI4 pin order along the south edge;
- the scan chains with their ports, clocks and lengths;
- the reports of timing across both levels and of the static drop, each
  level's and summed at the slices' pins;
- the integration notes and *Interface*, and a manifest with each file's
  source, the command that made it and its checksum.

``make handoff`` ends with the package check, which fails on a file that is
missing, empty, unlisted or changed since the manifest, on constraints that
still call the sign-off helper, and on a view of the wrong corner. ``make
handoff-selftest`` shows it failing on a package without a file.

Sign-off
~~~~~~~~

============== ============================================ ===================================
level          verdict                                      run
============== ============================================ ===================================
``lzd_slice``  ``SIGNOFF PASS``, 27 checks passed           run 010; ``--release``: PASS, 28
``lzd_top``    ``SIGNOFF OPEN``, 28 checks passed, drc open run 010; ``--release``: FAIL, drc
============== ============================================ ===================================

The slice is signed off. The top is not: its one open check is the DRC rule
M4.W.3 on the via pads of the memories inside the slices, which the sign-off
command draws as bare pins at the top. The slice's own DRC passes on the same
pads, and ``make block-drc`` holds all 8,553 markers to the slices' 40
memories. Under ``--release``, which admits no pending row, the top fails
on that check alone (29 passed). Setup and hold are met at every mode and corner of both
levels (top: +6.9 ps setup at SS, +6.1 ps hold at FF), timing across both
levels passes in all four sessions with no budget breach, and every one of
the project's own checks passes, the link clock figures included (at most
25.47 ps apart, against 30 ps).

Open items
~~~~~~~~~~

It stands in ``signoff/pending`` with its figure:

- the top's DRC rule M4.W.3 (8,553 markers), a limit of the sign-off command,
  for which the DRC inside the slices stands in.
