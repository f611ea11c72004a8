Hold cells on the AXI4 input paths
==================================

Run 021 lays both levels of the 1.0667 GHz design out again and signs them
off: ``make signoff THREADS=6 RECORD=1`` in a clean clone of commit 721196d.
Its flow is run 020's (``runs/020-port-aim.rst``) with one new step in the
top's ECO stage (``flow/port_hold.tcl``) and the stage's hold aim at the
AXI4 ports raised from 4 to 5 ps.

Cause
-----

Run 020's top met sign-off at every AXI4 input end, but two of the 277 ends
fell short of the project's aim of +10 ps of setup at SS and +3 ps of hold at
FF and TT: the write address port's full flag (+7.1 ps of setup) and its skid
flag (+1.4 ps of hold at FF). Both paths pass one ``HB1xp67`` at the
``m_axi_awready`` pin, ahead of the input buffer and of the ``OR3x1`` that
forms the port's load enable; behind that gate the paths part to the full
flag, the skid flag and the port bank's clock gate. The skid flag needed the
cell for hold; the full flag paid for it in setup. The read address port had
the same structure (``hold11113`` at ``m_axi_arready``), still within the aim.

Run 020's stage logs and databases show where the cell came from. The tree
stage's repair padded the flags' hold, found that setup could not win the
slack back, and took the padding out again ("setup repair did not win the
slack back"), leaving four ready flags short of hold; the global-route
stage's repair then padded them with one cell at each ready pin
(``hold11115`` and ``hold11113`` are absent from the tree stage's database and
present in the global-route stage's). The ECO stage later read the skid flag
at +2.06 ps of hold and left it, since its path had 14.7 ps of setup against
the 24 ps that its smallest padding cell needs, and its recovery could not
give the shared cell a faster master without taking the skid flag under
4 ps.

The ready class's room
----------------------

The room of an end is its setup at SS plus r times its hold at FF, with r
about 2.1 for the delay cells (``make axi-room``). The class of ready inputs
into flops had a worst room of 37.5 ps in run 017 and 16.6 ps in run 019,
with the same RTL and its clock lead unchanged (run 019's record). Read on
the write address port's flags of runs 017 and 020:

================================ ================================ ================================
path part                        run 017                          run 020
================================ ================================ ================================
logic from the pin to the full   ``OA21x2``, ``INVx1``: 36.2 ps   input buffer, ``OR3x1``,
flag (SS / FF)                   at SS, 14.9 ps at FF             ``OA211x2``, ``INVx2``: 121.2 ps
                                                                  at SS, 38.8 ps at FF
skid flag's register             ``SDFHx2_ASAP7_75t_R``, setup    ``SDFHx3_ASAP7_75t_R``, setup
                                 time 26.4 ps at SS               time 40.1 ps at SS
delay at the pin, shared         ``BUFx6f``, 23.5 ps at SS        ``HB1xp67``, 33.1 ps at SS
================================ ================================ ================================

- The logic: the cells that the synthesized cone keeps have SS over FF delay
  ratios of 2.3 to 3.6, against 2.1 for a delay cell, so a ps of hold that
  they give costs more setup than a delay cell's. Run 017's tree-stage repair
  had rebuilt the cones of both ready ports (cells ``remap30024``,
  ``remap30025``, ``remap30068`` and ``remap30071`` in its tree-stage
  database, numbered after the stage's hold cells), in a setup pass that won
  back the slack that its hold repair had taken; run 020's repair did not,
  and kept the synthesized gates. Why the tool rebuilt the cones in one run
  and not in the other was not traced further: its setup passes worked on
  different ends (run 017's on the slices' unloaded ``in_ready`` pins, which
  run 019 took out of the layout's bound).
- The registers: repair had given the skid flags ``SDFHx3_ASAP7_75t_R``. In
  a session of the flow on trial 021b's ECO layout with the split made, the
  write address port's skid flag read 10.0 ps more setup and 1.6 ps more
  hold with ``SDFHx3_ASAP7_75t_L`` in place of its ``SDFHx3_ASAP7_75t_R``.
- The shared cell at the pin (above).

Mend
----

The ECO stage reads the routed top as sign-off extracts it, and the new step
runs there, after the clock trims and before the setup step
(``flow/port_hold.tcl``, commit 721196d):

- ``port_hold_split``: each hold cell on an AXI4 input path with less than
  12 ps of setup (the ports' aim with the stage's 2 ps) that reaches two or
  more ends is taken out; each end that then misses the hold aim gets a cell
  at the first pin of its hold path whose fan-out reaches only such ends.
  The shared cell, the new cells, the hold cells behind them and the ends'
  registers (``SDFH`` in LVT or RVT, keeping the paths that they launch)
  take the masters that make the lesser of setup over 12 ps and twice hold
  over the hold aim largest, and the shared or a new cell goes where the
  ends are served better without it. Where the figure does not rise by half
  a ps, all goes back as it was.
- ``port_hold_balance``: each AXI4 input end under either aim has the hold
  cells on its setup and hold paths and its register set the same way, with
  a cell of its own where it is short of hold, kept only where it helps.
- ``eco_port_hold`` is 5 ps, 2 ps over the aim: on trial 021c the stage's
  later edits and their routing moved port ends' hold by up to about 1 ps
  (read data bit 47 ended at +3.0 ps in sign-off, the write data port's
  skid flag at +2.7 ps).
- The hold rounds put a cell, among pins of equal setup, before the last.

The same split was also tried at the global-route stage, right after its
repair, where the cell at the pin is put in (trial 021f). It met the aim, by
0.03 ps at the write data port's full flag, with a worst ready room of 20.4 ps
against 28.5 ps with the step on the routed top alone (trial 021e): before
routing the step judges the paths on estimates, and the routed repair then
builds on that. The step therefore runs on the routed top only.

Trials
------

Each trial ran the top's ECO and final stages (021d and 021f from the
global-route stage) on run 020's layout in a copy of its build, with six
threads (four for 021d and 021f), and sign-off's ``--only timing`` on the
result; ``make axi-room`` read that.

========= ========================================================= ===============================================
trial     state                                                     result
========= ========================================================= ===============================================
021a      split after the setup step: the shared cell out, a cell   the write address port's cell kept (its split
          at each site sized alone, hold aim 4 ps                   read -12.9 ps of setup at the skid flag), the
                                                                    read address port's split; not signed off
021b      one pass of sizing over all the cells, then the shared    both cells kept, no better; not signed off
          cell's removal tried alone
021c      removals each followed by sizing, the ends' registers     both split; sign-off's timing passes (setup
          among the cells, before the setup step, hold aim 4 ps     +12.4 ps, hold +1.6 ps); AXI4: least setup
                                                                    +12.4 ps, hold +2.7 ps at FF; the write data port's
                                                                    skid flag (+2.7) and read data bit 47 (+3.0)
                                                                    under the aim
021d      021c's split also at the global-route stage               slack passes; AXI4: the write data port's full flag
                                                                    at +9.7 ps of setup, under the aim
021e      021c with the balance step and the hold aim at 5 ps       sign-off's timing group passes, port skew
          (commit 721196d's flow)                                   within limit; AXI4: least setup +13.3 ps,
                                                                    hold +5.9 ps at FF and +10.9 ps at TT, no end
                                                                    under the aim; ready worst room 28.5 ps
021f      021e with the split also at the global-route stage        timing passes; AXI4: least setup +10.0 ps
                                                                    (the write data port's full flag), hold +4.5 ps at
                                                                    FF, +8.7 ps at TT; ready worst room 20.4 ps
run 021   commit 721196d, clean clone, six threads                  below
========= ========================================================= ===============================================

Run 021 repeats 021e exactly: the stages up to routing equal run 020's, and
its ECO stage wrote the same log and the same DEF as 021e's. The step split
both ready ports' shared cells and set 81 more ends (79 read data bits and
the write data port's two flags); the stage added one delay cell in its hold
rounds and ended at +9.82 ps of setup and +5.76 ps of hold in the flow's
reading. Two ends were left as they were: the write data port's clock gate
enable, which has no hold cell or register to set (the setup step then gave
the gate its SLVT master), and write response bit 0, which no master choice
improved.

Sign-off
--------

Run 021 took 94 min 10 s with six threads and ended ``make signoff:
passed``; CI (``.ci/run`` with an empty HOME in a clean clone of 721196d, four
cores beside the run) passed in 30 min 6 s.

================ ================================================ =====================================
level            verdict                                          figures
================ ================================================ =====================================
lzd_slice        ``SIGNOFF PASS``, 27 passed                      setup SS +64.6 ps, hold FF +6.9 ps
lzd_top          ``SIGNOFF OPEN``, 29 passed, drc open            setup SS +13.3 ps, hold FF +2.7 ps,
                                                                  SS +27.3 ps, TT +10.9 ps
================ ================================================ =====================================

The top's one open item is the DRC rule M4.W.3, the ``tool:`` row, tried
again with sign-off 1.6d: 8,306 markers, all within the slices' 40 memories
(``make block-drc``), on the deck's draw of 379 of the die's 1,891 windows.
Sign-off's port skew of ``core_clk`` is 23.1 ps at SS, 24.2 ps at TT and
24.5 ps at FF. The top's worst hold at FF (+2.7 ps) is a register path in
the write engine (``beat_word[248]`` to ``g_slice[1].u_half.q[120]``); run 020's
worst, +1.4 ps, was the write address port's skid flag. The static drop: top
1.52% (10.7 mV, VSS; VDD 1.40%), slice 0.29%. Power at TT: slice 55.1 mW, top
262.0 mW with its slices. The slice's sign-off equals run 020's in every
figure but the simulation's run time.

Own checks
----------

============================ ==========================================================================
check                        result
============================ ==========================================================================
scan shift                   passes, 88 chains, 49,823 flops, longest 598
four-state reset             passes at 937.5 ps
flat timing                  passes in all four sessions: func SS +9.75 / +24.75 ps, FF +128.00 /
                             +2.72, shift SS +1206.09 / +24.75, FF +1595.60 / +2.72; no budget
                             breached, the worst link input slice 0's in_data[71] at 497.0 of 560 ps
clock figures                pass: link port registers 17.1 to 20.3 ps apart at SS, 11.4 to 16.9 at
                             FF; AXI4 port registers at most 9.7 ps from their mean at SS, 12.1 at FF
IR sum                       passes, worst 1.78% (VSS at slice 2)
final checks                 pass: slice utilization 54.58%, SLVT 0.35% (slice), 0.34% (top)
block DRC                    passes, 8,306 of 8,306 markers within the slices' memories
floorplan, chains            pass, 24 top chains, longest 518
spare checks                 pass, slice 460 in 23 groups, top 380 in 19
interrupt structure          passes
AXI4 room                    every end meets the aim: least setup +13.3 ps at SS, least hold +5.9 ps
                             at FF and +10.9 at TT
============================ ==========================================================================

The self-tests of flat timing, of the clock figures and of the AXI4 room
were run on run 021's sign-off folders and failed on each bad input as they
must. ``make handoff`` in the run's clone: PASS, 85 files with the 69 expected
among them; ``make handoff-selftest`` exits 0, its bad cases failing as they
must.

The AXI4 inputs by class (``make axi-room``, worst end of each class, ps;
the room is setup at SS plus *r* times hold at FF):

======================================= ====== ============ ============= ============= ==========
class                                   ends   setup SS     hold FF       hold TT       room
======================================= ====== ============ ============= ============= ==========
read data                               256    +13.3        +5.9          +16.4         +58.2
read id, response, last                 6      +24.7        +12.5         +25.9         +54.0
read valid                              2      +20.7        +18.0         +35.5         +60.7
ready into flops                        6      +14.3        +6.5          +10.9         +28.5
ready into clock-gate enables           3      +17.2        +12.0         +20.1         +80.6
write response                          4      +16.2        +10.3         +21.6         +54.6
======================================= ====== ============ ============= ============= ==========

The ready flags' worst room is 28.5 ps (run 017: 37.5 ps, run 020: 17.4 ps);
the logic of their cones is still the synthesized one, which the ECO stage
does not rebuild. The write address port's flags: full +27.5 ps of setup and
+6.7 ps of hold at FF, skid +16.4 and +7.8 ps. Flat timing's func SS session
reads the write data port's full flag at +9.75 ps, where sign-off reads
+14.3 ps: its budgets count from another register nearest the mean (1.4 ps
later at SS), and it reads the flag's ``AO32x1`` 2.9 ps slower. The aim is
judged in sign-off's reading (``make axi-room``), and flat timing's own bar,
0, is met.

The top's placed cells at the final stage: 26,972 logic, 632 clock tree,
906 hold (764 at AXI4 ports, 99 scan hops, 34 links, 4 memory inputs, 4
register to register, 1 register port), 6,241 other repair and 380 spares
(``runs/cell_classes/release-1.10.txt``), as in run 020: the step took two
shared cells out and put two in.
