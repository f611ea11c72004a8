Room at the AXI4 inputs on a new top base (release 1.5)
=======================================================

Release 1.4's tops missed hold at FF at the AXI4 read-address port
(``m_axi_arready`` into ``u_read_engine.u_ar_port.port_full``, -11.2 ps).
Release 1.5 widens the window of every AXI4 input at its causes, lays the
top's base out again with its spare cells, and makes the metal-only change
again on it. The slice, its outline, abstract, spares and budgets, and the
top's frame and function stay as in release 1.4. Run 014 is ``make signoff
THREADS=8 RECORD=1`` in a clean clone of commit 17fb6a9 with an empty build
folder. Dev runs 014a to 014f ran in the working build folder and were routed;
014a, 014b, 014c and 014f were timed by sign-off's own timing checks
(``signoff run --only timing``), 014d and 014e by the ECO stage's reading:

- 014a: AXI4 input registers on early branches, the budgets' reference
  register picked at FF, the ECO stage on sign-off's extraction with its old
  margins (35 ps at ports). Not kept: the stage put two cells on each of the
  write port's ready paths in one round, each on setup slack read before
  the other, and sign-off read -46.2 ps of setup at
  ``u_w_port.u_port_data.u_clock_gate`` ``ENA``.
- 014b: one cell a path in each round, margins of 5 ps, and the kit's
  extraction rules in the global routes' estimate. Sign-off's timing passed,
  flat timing failed on the slice's budgets (below).
- 014c: 014b without the extraction rules in the global routes' estimate.
  Sign-off's timing and flat timing passed.
- 014d: 014c with the setup recovery at an aim of 10 ps, which found no end,
  since the register picked at FF reads setup at SS about 6 ps better than
  sign-off (12.8 against 7.2 ps).
- 014e: the SDC's own pick of the reference register, nearest the mean at both
  corners, made on the wires. Not kept (below).
- 014f: 014c with the slew repair of R23 and the setup recovery at 16 ps. Its
  routed top is the one that run 014 rebuilt.

Baseline: release 1.4's AXI4 inputs
-----------------------------------

``make axi-room`` times every end reached from an AXI4 input as sign-off does
(one corner a session, sign-off's SPEF and Liberty) and reproduced sign-off's
own slacks on releases 1.3 and 1.4 at all 278 ends to 0.0001 ps, with the
same reference register. The room of an end is its setup at SS plus *r* times
its hold at FF, with *r* of the cell that pads it. Release 1.4 (run 013's base
top), ps, with release 1.3 (run 012) in brackets:

============================== ==== ============== ============== ========== ============
class                          ends setup SS worst hold FF worst  hold cells room worst
============================== ==== ============== ============== ========== ============
read data                      256  12.9 (2.5)     0.5 (7.9)      782 (995)  39.3 (38.4)
read id, response and last     6    26.8 (4.3)     -0.6 (14.8)    13 (22)    31.2 (47.6)
``rvalid``                     2    19.1 (5.3)     11.5 (22.1)    3 (1)      43.1 (55.4)
ready inputs into flops        7    22.6 (2.1)     -11.2 (9.2)    12 (17)    0.4 (26.6)
ready inputs into gate enables 3    32.1 (6.3)     4.0 (23.0)     1 (2)      40.1 (62.1)
``bvalid``, ``bid``, ``bresp`` 4    20.5 (1.7)     3.5 (15.4)     9 (11)     33.8 (44.3)
============================== ==== ============== ============== ========== ============

The capturing registers' clock against the mean of all 10,383 ``core_clk``
flops of the top (SS 558.6 ps, FF 358.9 ps on release 1.4), mean of each
class, ps:

============================== ========= ========= =========================
class                          SS        FF        wire share of the data
                                                   path, SS / FF
============================== ========= ========= =========================
read data                      -7.5      -4.7      2% / 2%
read id, response and last     -0.5      +1.2      2% / 2%
``rvalid``                     -49.2     -31.5     6% / 9%
ready inputs into flops        -6.0      -4.9      3% / 4%
ready inputs into gate enables -60.9     -35.9     6% / 8%
``bvalid``, ``bid``, ``bresp`` -3.9      -0.2      2% / 3%
============================== ========= ========= =========================

``port_full`` itself was 8.9 ps after the mean at SS and 6.2 ps at FF, the
latest of the class. The data paths are 91 to 98% cell delay, so the wire
that measure 2 of the plan would trade is small.

*r*, SS over FF delay, median over the instances on these paths of release
1.4 (from the kit's Liberty at 10 ps and 2 fF in brackets): ``HB1xp67`` 2.14
(2.02), ``HB2xp67`` 2.20 (2.07), ``HB3xp67`` 2.23 (2.11), ``HB4xp67`` 2.22
(2.12), ``BUFx2`` RVT 2.20 (1.91), ``BUFx2`` LVT 1.98 (1.75), ``BUFx3`` LVT
1.97 (1.71), ``BUFx6f`` LVT 1.98 (1.66). The plan's figure of about 3 is about
2 in this kit. On ``port_full`` the room was +0.4 ps with its ``BUFx6f``
(22.6 ps of setup, -11.2 ps of hold), so no cell on the path could close it.

Measures
--------

**Early clock for the capture registers.** The tree stage moves every
register that captures an AXI4 input, or the clock gate above it (the read
data bank ``u_r_data``, 256 flops), onto a branch of its own 20 ps ahead of
the mean at SS, and the ECO stage trims each branch's last delay cell on the
routed top (*Floorplan*, AXI4 input registers). Run 014's capture registers
lie 10.5 to 23.8 ps ahead of the mean at SS and 3.8 to 19.3 ps at FF (by class
below, the ``rvalid`` class apart, whose end is the read data bank's gate);
sign-off's port item reads the worst port register
26.9 ps from the mean at SS against its limit of 46.9 ps, and flat timing's
clock figures 24.31 ps from the AXI4 port registers' own mean against the
project's 30 ps.

**Wire, not cells.** No capture register was moved toward its pin, and none
away from it: the data paths hold 2 to 9% wire, and the read data's
registers already sit at the read data bank. The unpadded handshake ends were
not rebuilt as gate-and-flop pairs; the early clock gave them room enough.

**Latency.** At SS the clock reaches the slices' port registers about 560 ps
after the pin: about 325 ps through the trunk and arms to the slices' pins
(321.4 to 327.6 ps) and 219 ps inside the slice (its abstract). The top's link
registers must meet them, so the top's registers sit at the same depth. On
the late path to the budgets' reference register at SS (run 014): the trunk
to the register tree's tap 135 ps, two root delay cells 47 ps, the root buffer
and four single-fanout repeaters from the tap to the tree's centre 184 ps,
and the branching levels, a clock gate and leaves 230 ps. Cutting the
register tree only adds root delay cells; cutting the slices' side means a
faster trunk and arms, which was not tried. No latency was cut.

**The flow reads as sign-off does.** ``make flow-correlation`` on release
1.4 split the flow's 10.4 ps of optimism at ``port_full`` into 3.5 ps of
parasitics (the layout tool's extraction against sign-off's) and 7 ps of
constraints: the budgets' reference register. The SDC picks it once, when it
is read, and every clocked stage read the SDC right after opening its
database, before any wire was estimated or extracted, so the pick was made on
a tree without wires. Now the stage estimates the wires (tree and global
route) or reads sign-off's extraction (ECO stage) before the SDC, and the
register is picked at FF, as sign-off's FF session picks it. The ECO stage
reads sign-off's extraction for its slew repair, its clock trims and every
round of hold cells; its margins fall from 15 ps at memory inputs and 35 ps at
ports to 5 ps, and it pads one end a path in each round. On dev run 014f the
stage's last reading of the AXI4 inputs was hold +4.39 ps, sign-off's +4.49
ps; setup reads about 6 ps better in the flow (18.8 against 13.4 ps), since
the FF pick lies later than sign-off's SS pick at SS, and the setup recovery
takes that as a stated margin.

Dev run 014e picked the register nearest the mean at both corners, on the
wires. On 014d's routed top that pick lies within 0.02 ps of the mean at SS
and 0.00 ps at FF, so the flow read both corners as sign-off does; but repair
on the tree's and global route's estimates then ended with setup -16.5 ps and
hold -6.2 ps at the tree stage, and the ECO stage read -1.23 ps of setup that
it could not mend. The FF pick was kept.

**Setup recovery.** Repair before routing pads on estimates, and on dev run
014c ``u_aw_port.skid_full`` and ``u_ar_port.port_full`` ended with 7.2 ps of
setup and 13.8 and 7.1 ps of hold. The ECO stage now gives each hold cell on a
path from an AXI4 input with less than 16 ps of setup in its own reading (the
aim of 10 ps plus the pick's 6 ps) the faster master that keeps 5 ps of hold.
On 014f it swapped one ``BUFx2`` RVT for a ``BUFx3`` LVT on ``port_full``'s
path and two hold cells on ``r_id[0]`` and one on ``r_error``.

Trials
------

Sign-off's own timing (``signoff run --only timing``) on each routed top, ps,
and ``make axi-room``'s worst AXI4 end:

====== ============ ========== ================ =============== ========== =========== ==========
run    setup SS     hold       AXI4 setup SS    AXI4 hold FF    AXI4 room  ECO cells   flat timing
====== ============ ========== ================ =============== ========== =========== ==========
013    +12.9        -11.2      +12.9            -11.2           +0.4       111         fails (hold)
014a   -46.2        +4.7       -46.2            +7.8            +22.8      438         not run
014b   +7.1         +3.2       +7.1             +4.5            +29.1      99          fails (budgets)
014c   +7.2         +3.6       +7.2             +3.6            +21.5      13          passes
014f   +13.4        +4.5       +13.4            +4.5            +29.5      13          passes
====== ============ ========== ================ =============== ========== =========== ==========

Release 1.4's ``make axi-room`` figures are run 013's base top; 014a's hold is
sign-off's over all ends. Sign-off's clock items (port registers within 5%
of the period, 46.9 ps, of the mean) passed on 014b, 014c and 014f.

Run 014
-------

``make signoff THREADS=8 RECORD=1`` in a clean clone of commit 17fb6a9 took
99 min 54 s and ended ``make signoff: passed``. The slice's DEF is release 1.4's
byte for byte (md5 4410f502...), and the base top's DEF equals dev run
014f's (md5 2b50354f...).

=============== ============================================ ========================================
level           verdict                                      ``--release``
=============== ============================================ ========================================
``lzd_slice``   ``SIGNOFF PASS``, 28 passed                  ``SIGNOFF PASS``, 29 passed
base top        ``SIGNOFF OPEN``, 30 passed, drc open        ``SIGNOFF FAIL`` on drc alone, 31 passed
edited top      ``SIGNOFF OPEN``, 30 passed, drc open        ``SIGNOFF FAIL`` on drc alone, 31 passed
=============== ============================================ ========================================

Under ``--release`` the open ``tool:`` row counts as a failure, as in
release 1.4, and nothing else fails there, the record check included. Both
tops are open on the DRC rule M4.W.3 alone, the ``tool:`` row of
``signoff/pending``: 8,306 markers on each, all within the slices' 40 memories
(``make block-drc``). Every other check passes, slack, clocks and flat timing
included.

Sign-off's worst slack of the base top by mode and corner (ps; TNS is 0 at
every corner and mode except where given), against releases 1.4 (run 013) and
1.3 (run 012):

============ ============== ============== ============== ===============================
item         SS             TT             FF             1.4 SS / TT / FF; 1.3
============ ============== ============== ============== ===============================
setup func   +13.4          +98.5          +140.0         +12.9 / +100.6 / +144.7; +1.7 / +87.3 / +136.2
hold func    +23.7          +13.8          +4.5           +12.0 / -3.8 / -11.2 (TNS -14.6 ps at FF); +26.8 / +15.3 / +3.2
setup shift  +4863.3        +5209.0        +5387.0        +4699.8 / +5094.7 / +5301.7; +4801.8 / +5174.8 / +5368.1
hold shift   +23.7          +13.8          +4.5           as func
output setup +104.2         +162.1         +194.8         +73.8 / +145.8 / +182.8; +104.9 / +164.0 / +195.5
output hold  +81.3          +54.3          +38.1          +98.2 / +68.3 / +45.9; +71.7 / +47.4 / +31.8
============ ============== ============== ============== ===============================

Sign-off's shift setup figure ``setup_slack_shift_SS_ns`` is +1328.3 ps
(1.4: +1319.6, 1.3: +1106.5). Flat timing across both levels passes in all
four sessions: func SS setup +11.37 / hold +23.65 ps, func FF +139.64 /
+3.14, shift SS +1290.07 / +23.65, shift FF +1635.98 / +3.14, with no budget
breach (1.4 failed at FF, hold -11.80 ps).

Room by class after (base top, ``make axi-room``, ps), before in brackets
(release 1.4; release 1.3 in the baseline above):

============================== ============== ============== ========== ============= =================
class                          setup SS worst hold FF worst  hold cells room worst    clock SS / FF from
                                                                                      the mean, mean
============================== ============== ============== ========== ============= =================
read data                      28.9 (12.9)    5.8 (0.5)      453 (782)  63.5 (39.3)   -22.7 / -17.8
read id, response and last     22.3 (26.8)    5.7 (-0.6)     15 (13)    44.6 (31.2)   -14.0 / -7.8
``rvalid``                     36.1 (19.1)    5.6 (11.5)     0 (3)      59.9 (43.1)   -64.8 / -43.8
ready inputs into flops        13.4 (22.6)    5.3 (-11.2)    13 (12)    29.5 (0.4)    -19.6 / -12.3
ready inputs into gate enables 24.3 (32.1)    7.6 (4.0)      1 (1)      39.6 (40.1)   -60.8 / -36.2
``bvalid``, ``bid``, ``bresp`` 23.8 (20.5)    4.5 (3.5)      6 (9)      63.9 (33.8)   -20.8 / -17.4
============================== ============== ============== ========== ============= =================

Every AXI4 input end meets the aim of +10 ps of setup at SS and +3 ps of hold
at FF; the least setup is ``m_axi_awready`` into ``u_aw_port.skid_full``
(+13.4 ps, hold +14.6 ps) and the least hold ``m_axi_bvalid``'s class
(+4.5 ps). The ready-to-enable class keeps its gates on the mean tree, which
lie about 61 ps ahead at SS. The reads agree with sign-off's own slacks at all
278 ends to 0.0001 ps, with the same reference registers.

Clock figures (flat timing's, func): the AXI4 port registers' mean is 543.98
ps at SS and 347.01 ps at FF (1.4: 552.05 and 354.72), and they lie at most
24.31 ps from it at SS and 19.42 ps at FF (1.4: 17.97), 39.24 and 30.88 ps
apart (1.4: 22.72 and 19.8); sign-off's own port item reads 26.9 ps at SS
against 46.9 ps. The mean of the top's 10,383 ``core_clk`` flops is 556.0 ps
at SS and 356.2 ps at FF (1.4: 558.6 and 358.9; 1.3: 552.2 and 351.3). Link
port registers lie 15.68 to 22.76 ps apart at SS and 18.95 to 23.99 ps at FF
(at most 27), and ``make flow-correlation`` reads the slices' side within
-0.00 to +0.08 ps of the flow's trim.

Cells and hold cells of the base top (``make cell-classes``), final stage,
against release 1.4 and release 1.3:

===================== ====== ====== ======
class                 1.5    1.4    1.3
===================== ====== ====== ======
logic                 26,737 26,732 26,695
clock tree            912    895    572
hold                  2,491  2,458  1,718
other repair          6,628  6,657  6,491
spare                 380    380    0
placed, all           37,148 37,122 35,476
hold on AXI4 ports    760    1,100  1,046
hold on memory inputs 1,026  722    407
hold on links         520    436    80
hold on scan hops     122    118    106
===================== ====== ====== ======

The AXI4 ports' hold cells fell by 340. The memory inputs' rose by 304 and the
links' by 84, all added at global route (980 and 514 new there), which is R22's
cause, left as it was.

Static drop: top 1.87% (VSS, 13.1 mV; VDD 1.79%), slice 0.28%, summed at a
slice's pins 2.15% at worst (VSS at slice 0); 1.4: 1.87%, 0.28%, 2.15%; 1.3:
1.87%, 0.27%, 2.13%. Power at TT on the workload: 260.5 mW (1.4: 260.5; 1.3:
259.4), of which the slice's own sign-off gives 54.6 mW a slice. LVS, routing, router
markers and overflow: 0 at both tops. Slew: worst 82.4 ps at SS on
``m_axi_wdata[80]`` against 100 ps, no pin over at any corner.

Carried over from release 1.4
-----------------------------

**flow-correlation fails on disagreement (R21).** The check fails when the
flow's clock trim and sign-off read a link's two sides more than 2 ps apart
at a corner, and when its plain session does not reproduce sign-off's slacks
to 0.5 ps; the layout as run against sign-off is a table of differences per
class. Its self-test feeds three bad inputs (no FF parasitics, a sign-off
table with its worst setup moved by 5 ps, and a wire into slice 2's clock pin
made five times as resistive in the trim's parasitics) and fails on each; on
the last the readings were 8.4 ps apart at both corners.

**Link and memory-input hold cells (R22).** Release 1.4's top had 436 hold
cells on slice links (80 in release 1.3), 432 of them added at global route,
and 722 on memory inputs (407). Replaying the global-route stage of both
releases from their tree databases gave the cause. That stage times on the
global routes' estimate without the kit's extraction rules, and the estimate
reads the register tree's long nets far too slow: before repair it read 321
link ends and 399 memory inputs under the 6 ps margin at FF (1.3: 62 and
175), and the top's link registers 37 to 49 ps later than the slices' side
(1.3: 10 to 22 ps) where the routed top reads them 4.0 to 6.4 ps earlier. The
spare flops hang on the register tree and gave it one more level and longer
upper nets (``clknet_5_0__f`` 222 um, 1 um before), and write buffer 0's
clock buffer now sits on a 213 um leaf net. In sign-off's reading of release
1.4 the padded link ends keep at least 60 ps of hold, and without their cells
none would miss.

With the kit's rules loaded in the global-route stage (dev run 014b) the
estimate came within 1 to 3 ps of the routed top, but the repair then changed
the links' paths so that flat timing found three of slice 0's ``in_data``
bits taking up to 568.0 ps of the slice's 560 ps budget at SS and two of slice
1's ``out_data`` bits holding -1.6 ps against their 0 ps minimum, which the
slice's view does not show and sign-off does not check. The estimate was left
as it was (014c), and the cells stay; run 014's counts are below. Listed as
open.

**Slew margin (R23).** On dev run 014c's top, replayed at the ECO stage's
slew repair with sign-off's extraction, the stage read every net that it left
unchanged within 1.35% of sign-off's slew at SS (590 pins at 60% of their
limit or more, median ratio 1.0004) and within 0.03% at FF. Nets that later
edits route again moved by up to 28% (``net8455``, 172.8 ps at the repair,
220.8 ps at sign-off, limit 320 ps), and at the stage's end its reading of
every such pin was within 0.9% of sign-off's. The margin is 2%, and the
repair runs again after the last edit. The 46 AXI4 outputs held constant
(``m_axi_arlen`` and the like) read 0 ps in the layout tool and up to 66.3 ps
in sign-off, against a limit of 100 ps; no margin can cover a ratio of 34, and
sign-off's figure passes.

**The router's check and the clock rule (R24).** In copies of release 1.4's
edited DEF a wire of the change's net ``irq_fix_pending`` on M4 was put
24 nm from clock net ``_13396_``, whose rule asks 48 nm. The router's check,
in the scratch session and in the final session alike, gave no spacing marker
(only a dead end); at 0 nm it gave a short. All 306 ruled nets kept their rule
in both sessions. The same measurement found 8 places, 24 shapes, in release
1.4's real edited top where the change's wiring runs closer than the rule to a
clock net (``_13502_`` 24 nm from ``clknet_6_1__f_cfg_clk`` on M5, rule 48
nm), and none anywhere in the base. The scratch session now widens the held
wires of ruled nets by the rule's extra spacing from M3 up, and
``metal_eco_check.py`` measures the change's wiring against every ruled net
at the rule's spacing; its self-test adds a change wire beside a clock wire and
fails. The widened wires meet other held wires closer than their rule, which
the router reports (9,885 markers between held nets on dev run 014b) but
which exist in the scratch session only, so the stage counts only markers
that involve a net of the change. The final session's router check of the
whole edited top reads the real wires.

What failed or went unchecked
-----------------------------

- The dev runs were judged on sign-off's timing, clock and constraint checks,
  ``make axi-room`` and flat timing; only run 014 ran every check.
- 014a failed on setup (-46.2 ps), 014b on the slice's budgets in flat timing,
  and 014e left setup misses; none was kept.
- The link and memory-input hold cells (R22) were traced but not cut, and rose
  to 520 and 1,026. No latency was cut; a faster trunk and arms to the slices
  were not tried.
- The unpadded handshake ends were not rebuilt as gate-and-flop pairs at the
  least delay (measure 2); the early clock gave them +13.4 ps of setup and
  +5.3 ps of hold without it.
- The register picked at FF reads setup at SS about 6 ps better than
  sign-off; the setup recovery carries that as a margin, and the tree and
  global-route stages repair with it.
- The slew residue of R23 and the replay of the global-route stage of R22 were
  measured with scripts outside the project, on dev run 014c and on the
  databases of releases 1.3 and 1.4; their figures are given above. The
  layout tool reads the 46 AXI4 outputs that are held constant at 0 ps of
  slew, where sign-off reads up to 66.3 ps (limit 100 ps).
- ``make axi-room`` times SS and FF only; TT was not run.
- In the metal-only stage's scratch session the widened held wires meet other
  held wires closer than their rule, so the router reports markers there
  (9,885 on dev run 014b) that the stage does not count; the final session's
  router check of the whole edited top reads 0.
