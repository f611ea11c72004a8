The ECO stage's aim at the AXI4 ports
=====================================

Run 020 lays both levels of the 1.0667 GHz design out again and signs them
off: ``make signoff THREADS=6 RECORD=1`` in a clean clone of commit b708f2e.
Its flow is run 019's (``runs/019-timing-margins.rst``) with one change: the
top's ECO stage aims its setup step and the recovery of hold cells at 12 ps
of setup, 2 ps over the AXI4 ports' aim of 10 ps.

Cause
-----

Run 019's top met sign-off at every AXI4 input end, but 10 of the 277 ends
fell short of the project's aim of +10 ps of setup at SS and +3 ps of hold at
FF and TT. Seven of them (five read data bits, a write response bit and the
read address port's skid flag) were at +9.7 to +9.9 ps of setup in sign-off,
and the flow's session on the ECO stage's layout read them at +10.6 to
+10.9 ps, so the stage, aiming at 10 ps, did not touch them. The read address
port's full flag (+8.7 ps in sign-off) read +12.2 ps in the flow. The write
address port's full and skid flags share the hold cells on the ready net,
which the skid flag needs and which cost the full flag its setup.

Trial
-----

========= ========================================================= ===============================================
trial     state                                                     result
========= ========================================================= ===============================================
020a      run 019's routed top, the ECO and final stages again      sign-off's slack 45 of 45 (setup +7.1 ps,
          with the aims at 12 ps, six threads                       hold +1.4 ps); 2 AXI4 ends under the aim,
                                                                    the write address port's two flags
run 020   commit b708f2e, clean clone, six threads                  below
========= ========================================================= ===============================================

Run 020 repeats 020a exactly: the stages up to routing equal run 019's, and
its ECO stage added one delay cell and ended at +6.78 ps of setup and
+4.12 ps of hold in the flow's reading, as 020a's did.

Sign-off
--------

Run 020 took 82 min 42 s with six threads and ended ``make signoff:
passed``; CI (``.ci/run`` with an empty HOME in a clean clone of b708f2e, four
cores beside the run) passed in 26 min 47 s.

================ ================================================ =====================================
level            verdict                                          figures
================ ================================================ =====================================
lzd_slice        ``SIGNOFF PASS``, 27 passed                      setup SS +64.6 ps, hold FF +6.9 ps
lzd_top          ``SIGNOFF OPEN``, 29 passed, drc open            setup SS +7.1 ps, hold FF +1.4 ps,
                                                                  SS +23.0 ps, TT +11.0 ps
================ ================================================ =====================================

The top's one open item is the DRC rule M4.W.3, the ``tool:`` row: 8,306
markers, all within the slices' 40 memories (``make block-drc``). The deck
runs on a draw of the die's windows (379 of 1,891 at the top), so the count
moves between layouts (8,553 in run 019). Sign-off's port skew of
``core_clk`` is 23.1 ps at SS, 24.3 ps at TT and 24.5 ps at FF. The static
drop: top 1.52% (10.7 mV, VSS; VDD 1.40%), slice 0.29%. Power at TT: slice
55.1 mW, top 262.0 mW with its slices. The slice's sign-off equals run 019's
in every figure but the simulation's run time.

Own checks
----------

============================ ==========================================================================
check                        result
============================ ==========================================================================
scan shift                   passes, 88 chains, 49,823 flops, longest 598
four-state reset             passes at 937.5 ps
flat timing                  passes in all four sessions: func SS +7.13 / +23.02 ps, FF +127.62 /
                             +1.14, shift SS +1206.09 / +23.02, FF +1595.60 / +1.14; no budget
                             breached, the worst link input slice 0's in_data[71] at 497.0 of 560 ps
clock figures                pass: link port registers 17.1 to 20.3 ps apart at SS, 11.4 to 16.9 at
                             FF; AXI4 port registers at most 10.0 ps from their mean at SS, 12.0 at FF
IR sum                       passes, worst 1.78% (VSS at slice 2)
final checks                 pass: slice utilization 54.58%, SLVT 0.35% (slice), 0.77% (top)
block DRC                    passes, 8,306 of 8,306 markers within the slices' memories
floorplan, chains            pass, 24 top chains, longest 518
spare checks                 pass, slice 460 in 23 groups, top 380 in 19
interrupt structure          passes
AXI4 room                    sign-off met at every end, least setup +7.1 ps at SS, least hold +1.4 ps
                             at FF and +11.0 at TT; the aim missed at 2 of 277 ends
============================ ==========================================================================

The self-tests of flat timing and of the clock figures were run on run 020's
sign-off folders and failed on each bad input as they must. ``make handoff``
in the run's clone: PASS, 85 files with the 69 expected among them; ``make
handoff-selftest`` exits 0, its bad cases failing as they must (its period
case runs on a grade's package only).

The two ends under the aim are the write address port's full flag (+7.1 ps
of setup at SS, +12.4 ps of hold at FF) and skid flag (+14.5 ps of setup,
+1.4 ps of hold at FF). ``m_axi_awready`` passes one ``HB1xp67`` at the pin
before its input buffer, and the two flags' paths part after it: the skid
flag needs that cell's delay for hold, and the full flag loses it from setup.
The stage's recovery keeps every path through a hold cell at 4 ps of hold,
so it cannot give the shared cell a faster master; a fix would move that
delay onto the skid flag's own branch. Every other class meets the aim; the
read data class's least room is 56.9 ps.

The top's placed cells at the final stage: 26,972 logic, 632 clock tree,
906 hold (764 at AXI4 ports, 99 scan hops, 34 links, 4 memory inputs, 4
register to register, 1 register port), 6,241 other repair and 380 spares
(``runs/cell_classes/release-1.9.txt``).
