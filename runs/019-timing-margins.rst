The top's timing margins on the repaired layout
===============================================

Run 019 lays both levels of the 1.0667 GHz design out again from synthesis
and signs them off: ``make signoff THREADS=6 RECORD=1`` in a clean clone of
commit 249384a. Release 1.7's top (run 017) had missed three figures that
release 1.5's layout met: sign-off's port skew at FF, the slices' link budgets
in flat timing, and slice 3's link clock spread. The causes were traced on
run 017's routed top and mended in the flow; three dev trials judged the
mends before the run.

Causes
------

Port skew at FF. The read data bank's clock gate ``u_r_data`` lies so far
above its 256 registers that the nearest tree buffer early enough for its
branch was the tree's root, and the branch waited behind ten ``BUFx8`` delay
cells. A chain of cells gains on the tree at FF, where the tree's wires weigh
more: trimmed to 20 ps ahead of the registers' mean at SS, the branch led by
48.5 ps at FF, past sign-off's 46.9 ps. On run 017's routed top, with
sign-off's extraction read, no master of the last two delay cells brought the
earliest register under 44 ps at FF while it stayed near 20 ps at SS
(``BUFx4`` and ``BUFx2``: 18.5 ps at SS, 44.0 ps at FF; an ``HB1xp67`` last:
44 ps late at SS, 19.5 ps ahead at FF).

Link budgets. The slices' views carry the setup that each slice input needs
inside the slice, not the slices' 560 ps budget, so the top's repair had used
delay cells as buffers on links into the slices: on slice 3's ``in_data[7]``
an ``HB1xp67`` of 144 ps and a ``BUFx2`` of 78 ps, on slice 0's ``in_error``
two ``HB1xp67`` of 110 and 134 ps (flat timing at SS on run 017's sign-off
netlists). The hold they give is not needed: the top's side of these inputs
kept 49 ps of hold or more at FF. The ECO step that speeds links near the
budgets was set at the 1.2 GHz grade only, and it could not have swapped
these cells, since a delay cell has no other master of its own function. It
also read a pattern with no budget (the clock, scan, test and reset inputs)
as no match, so such pins fell through to the budget of ``*``.

Slice 3's link clock. Routed and extracted as sign-off extracts, the east
slices' clock pins came 10.7 ps (SS) and 8.5 ps (FF) ahead of the west ones:
the two arms are drawn alike, but each 60 um run of the west arm's wires
read 2 to 3 ps slower. The routed trim had only the register tree's root
cell and the slices' leaf buffers, and took the latest leaf master for every
slice.

The repaired slice's tree, which came about 50 ps later at the tree stage
than in run 016, was not traced; the top's trunk and trims balance to the
slice's views whatever their latency. In run 019 the slice's tree stage reads
291.9 to 302.5 ps.

Mends
-----

* A clock gate's early branch is fed from the ungated tree buffer within
  60 um (``clock_early_reach``) that is early enough and needs the fewest
  delay cells. The tree step and the routed trim keep every register of every
  early branch within 40 ps (``clock_early_limit``; 35 ps at the grade) of
  the registers' mean at SS and FF, and as near 20 ps ahead at SS as that
  allows; the trim now also sizes the branch's buffer at its loads. The
  branches of ungated registers keep the nearest tap (trial 019a).
* The routed trim of the slices' clock also sizes each side's branch buffer,
  one master for the two slices of that side, and runs a second pass on the
  routed result of the first.
* The ECO link step runs at both grades (560 ps, 400 ps for ``out_ready``), a
  delay cell on a link path may take a buffer's master, and a pattern with an
  empty budget excludes the pin.
* The layout-mode bound on the slices' outputs leaves out the unloaded
  ``in_ready`` pins at 1.0667 GHz too, as it did at the grade: the flow read
  -22 to -28 ps there at every stage, on pins that no register clocks, which
  the trims' slower slice clock made worse in trial 019a.
* A hold cell for an end of a register path goes at the end pin where setup
  pays for it (trial 019b).

Trials
------

Each trial laid the top out again from the clock tree on, in a dev build that
held run 017's synthesis and placement; its sign-off runs took only the slack
and clocks groups, and the own checks read them with run 017's slice.

========= ========================================================= ===============================================
trial     state                                                     result
========= ========================================================= ===============================================
019a      every early branch fed from the latest tap within reach;  sign-off: port skew 20.3 / 16.8 / 16.2 ps at
          link step with the fall-through; 8 threads from the tree  SS / TT / FF; slack fails: setup -3.3 ps
                                                                    (``m_axi_arready``), hold -5.3 ps at FF
                                                                    (``m_axi_awready``); links at most 26.9 ps
                                                                    apart; worst link input 496.9 of 560 ps
019b      gate branches only; no fall-through; ``in_ready``'s      sign-off: slack 45 of 45 (setup +4.9, hold
          bound gone                                                +0.68 ps), port skew 20.7 / 18.0 / 17.5 ps;
                                                                    links at most 20.4 ps apart (SS), 17.9 (FF);
                                                                    flat timing: hold -0.15 ps at FF at a memory
                                                                    input (``wd_in[61]``), three rounds having
                                                                    padded three inputs of the gate before it;
                                                                    AXI4 room aim missed at 5 ends (setup +4.9
                                                                    to +7.6 ps at SS)
019c      019b's route, hold cells at the end pin; ECO at 4        ECO 85 delay cells (166 in 019b); sign-off's
          threads                                                   slack 45 of 45; flat timing passes at SS and
                                                                    FF (hold +0.73 ps at FF)
run 019   commit 249384a, clean clone, 6 threads                    below
========= ========================================================= ===============================================

Run 019's top is another layout than 019c's: its netlist equals run 017's,
but its placement read the constraints without the ``in_ready`` bound, and
its tree and later stages ran with six threads. Its flow
read setup -6.26 ps and hold -8.47 ps after the tree, +1.73 ps and -4.13 ps at
global route, and +6.71 ps and +4.16 ps at the end of the ECO stage, which
added 2 delay cells. The trims left the links 12.7 to 20.1 ps apart in the
flow's reading and the read data branch 24.3 ps ahead at SS and 25.3 ps at FF.

The slice laid out the same as in run 017: every figure of its sign-off
report equals run 017's but the simulation's run time.

A fourth trial, 019d, on run 019's placement, gave a gate's branch an aim at
FF on the tree's estimate and tried each tap within 150 um: the five taps
early enough gave -10.0, 8.3, 6.6, 31.5 and 37.6 ps of lead at FF on the
estimate, which reads this branch's lead about 13 ps short of the routed
top's. No tap lies between run 019's (8.3) and the root's (31.5, about
45 ps routed, over the 40 ps limit), so the trial was stopped at the tree and
its change was not kept.

Sign-off
--------

Run 019 took 79 min 30 s with six threads and ended ``make signoff:
passed``; CI (``.ci/run`` with an empty HOME in a clean clone of 249384a, four
cores beside the run) passed in 27 min 17 s.

================ ================================================ =====================================
level            verdict                                          figures
================ ================================================ =====================================
lzd_slice        ``SIGNOFF PASS``, 27 passed                      setup SS +64.6 ps, hold FF +6.9 ps
lzd_top          ``SIGNOFF OPEN``, 29 passed, drc open            setup SS +7.0 ps, hold FF +1.8 ps,
                                                                  SS +22.4 ps, TT +10.4 ps
================ ================================================ =====================================

The top's one open item::

    fail rule/M4.W.3: 8553 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... stock blocks have none [open: tool: ...]

It is the ``tool:`` row of earlier releases, tried again with sign-off 1.6d:
the same 8,553 markers, all within the slices' 40 memories
(``make block-drc``). Sign-off's port skew of ``core_clk`` is 23.2 ps at
SS, 24.3 ps at TT and 24.5 ps at FF (``u_read_engine.u_r_data.q[229]``;
limit 46.9 ps). The static drop: top 1.52% (10.7 mV, VSS; VDD 1.40%), slice
0.29%. Power at TT: slice 55.1 mW, top 262.0 mW with its slices.

Own checks
----------

============================ ==========================================================================
check                        result
============================ ==========================================================================
scan shift                   passes, 88 chains, 49,823 flops, longest 598
four-state reset             passes at 937.5 ps
flat timing                  passes in all four sessions: func SS +7.02 / +22.39 ps, FF +127.70 /
                             +1.23, shift SS +1206.09 / +22.39, FF +1595.60 / +1.23; no budget
                             breached, the worst link input slice 0's in_data[71] at 496.9 of 560 ps
clock figures                pass: link port registers 17.1 to 20.3 ps apart at SS, 11.4 to 16.9 at
                             FF; AXI4 port registers at most 10.0 ps from their mean at SS, 12.0 at FF
IR sum                       passes, worst 1.78% (VSS at slice 2: 1.52% at its pins, 0.26% its own)
final checks                 pass: slice utilization 54.58%, SLVT 0.35% (slice), 0.60% (top)
block DRC                    passes, 8,553 of 8,553 markers within the slices' memories
floorplan, chains            pass, 24 top chains, longest 518
spare checks                 pass, slice 460 in 23 groups, top 380 in 19
interrupt structure          passes
AXI4 room                    sign-off met at every end, least setup +7.0 ps at SS, least hold +1.8 ps
                             at FF and +10.4 at TT; the aim (+10 and +3 ps) missed at 10 of 277 ends
============================ ==========================================================================

The self-tests of flat timing and of the clock figures were run on run 019's
sign-off folders and failed on each bad input as they must. ``make handoff``
in the run's clone: PASS, 85 files with the 69 expected among them; ``make
handoff-selftest`` exits 0, its bad cases failing as they must (its period
case runs on a grade's package only).

The top's placed cells at the final stage: 26,972 logic, 632 clock tree,
907 hold (764 at AXI4 ports, 99 scan hops, 34 links, 5 memory inputs, 4
register to register, 1 register port) and 6,241 other repair, with 380
spares (``runs/cell_classes/release-1.8.txt``). Run 017's top had 1,226 hold
cells, 732 of them at memory inputs, most added at detailed routing and in
the ECO stage; run 019's has 5 there. The cause of that difference was not
traced.

AXI4 room
---------

The aim of +10 ps of setup at SS and +3 ps of hold at FF and TT, which run
017 met at every end, is missed at 10 of 277 ends; sign-off passes at all
of them.

====================================================== ==================== ========= ======= =========
end                                                    class                setup SS  hold FF hold TT
====================================================== ==================== ========= ======= =========
``u_write_engine.u_aw_port.port_full``                 ready into flops     +7.0      +12.7   +19.6
``u_read_engine.u_ar_port.port_full``                  ready into flops     +8.7      +9.3    +20.3
``u_read_engine.u_r_data.q[79]``, ``[62]``, ``[168]``, read data            +9.7 to   +25.3   +40.5
``[132]``, ``[88]``                                                         +9.9      or more or more
``u_read_engine.u_ar_port.skid_full``                  ready into flops     +9.8      +3.1    +14.1
``u_write_engine.b_id[0]``                             write response       +9.9      +20.1   +41.6
``u_write_engine.u_aw_port.skid_full``                 ready into flops     +14.3     +1.8    +12.5
====================================================== ==================== ========= ======= =========

The flow's session on the ECO stage's layout reads the read data bits, the
write response bit and the read address skid flag at +10.6 to +10.9 ps and
the read address port's full flag at +12.2 ps, over the stage's own aim of
10 ps, so neither its setup step nor its recovery of hold cells touched them.
The write address port's full and skid flags share the hold cells on
``m_axi_awready``'s net: the skid flag needs their delay (+1.8 ps of hold at
FF in sign-off, +0.96 ps in the flow's reading) and the full flag the setup
(+7.0 ps), so the recovery, which keeps every path through a hold cell at
4 ps of hold, could not take a faster master. The read data class's room at
its worst end fell from 110.9 ps (run 017) to 57.5 ps: its registers now see
the clock 21 ps ahead of the mean at FF instead of 47 ps, and took 734 hold
cells instead of 321. The ready flops' class room fell from 37.5 to 16.6 ps
with their clock lead unchanged (about 20 ps at SS and 15 ps at FF in both
runs); the cause in their data paths was not traced.
