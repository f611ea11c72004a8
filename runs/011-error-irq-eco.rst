Error interrupt as a functional ECO (release 1.2)
=================================================

Release 1.2 adds CTRL[1] ERR_IRQ_EN and a second term of ``irq``
(*Interface*, Interrupt) as an ECO on release 1.1's routed top. ``rtl/``
stays as released: ``eco/rtl.patch`` and ``eco/tb.patch`` are applied by make
to a copy in ``build/eco/source/``, the copy is synthesized only for
sign-off's equivalence check, and ``flow/functional_eco.tcl`` edits the
routed top that the released flow rebuilds. The edited top is signed off
under ``signoff/lzd_top_eco.toml``, which includes the same locked limits as
the top.

Dev run 011a built the ECO in the development build (commit 5eb7485 and
later, the stage unchanged in its output since) and ran the whole sign-off
command and every own check on it. Run 011 is the release run, ``make
signoff THREADS=8 RECORD=1`` in a clean clone of commit f38095b. The figures
below are run 011's unless a line says otherwise.

The netlist change
------------------

The ECO adds the new registers and their next-state gates, the OR at the
``irq`` register's input and one factor of the CTRL read bit. Everything
else that the new logic needs is an existing net of the start: the cfg
domain's reset, the decode of a CTRL write (``_16555_``, ``net3342``,
``_28640_``), the decode of the CTRL address (``_27221_``), the buffered
``reg_wdata[1]`` (``net5395``), the sticky bits' outputs, the core domain's
reset and the scan enables. No unchanged logic is copied.

================================================== ================ =========================================
cell                                               master           function
================================================== ================ =========================================
``u_reg_file.error_irq_enable$_SDFFE_PP0P_``       SDFHx1           ERR_IRQ_EN, scan chain 84
``eco_error_irq_enable_inv``                       INVx1            its true output
``eco_error_irq_enable_hold``                      AO332x1          its load or hold, as IRQ_EN's
``eco_error_irq_enable_reset``                     AND2x2           its synchronous reset
``u_reg_file.error_pending$_SDFF_PP0_``            SDFHx1           ``error_pending``, scan chain 84
``eco_sticky_or``                                  NAND2x1          PUSH_DROPPED or CORE_RESET
``eco_error_pending_next``                         AND3x1           the term, under the reset
``eco_error_pending_inv``                          INVx1            its true output, the crossing's source
``u_sync_error_pending.stage1$_DFF_P_``            DFFHQNx1         the sample, on no chain
``eco_error_sample_inv``                           INVx1            its true output
``u_sync_error_pending.stage2$_DFF_P_``            SDFHx1           the second stage, scan chain 65
``eco_irq_error_nor``                              NOR2x1           the term under the core reset
``eco_irq_or``                                     OR2x2            the OR at ``irq``'s input
``eco_ctrl_read``                                  OA21x2           CTRL[1] in the read bit's product
================================================== ================ =========================================

Before the ECO ran, the change gave its bounds (``signoff/lzd_top_eco.toml``,
goals):

- cells added: the change's 14, plus one delay cell on each of the 3 new
  scan hops where hold needs one, so at most 17;
- nets rerouted: the change's 14 new nets, the 19 nets of the start that gain
  or lose a pin (3 clock leaf nets, 3 scan enables, the 8 decode, data and
  reset nets named above, the 2 sticky bits' outputs, the old ``irq`` input
  and the read bit's old factor, and the 3 nets ahead of the new scan
  flops), the 3 nets of those delay cells, and one neighbouring net for each
  new cell that the router may rip up, so at most 50;
- no start cell moved, removed or resized.

Sign-off's ``frozen`` and ``goals`` checks measured:

================= ======= =====
figure            bound   run 011
================= ======= =====
cells_added       17      14
cells_removed     0       0
cells_resized     0       0
cells_moved       0       0
nets_rerouted     50      37
================= ======= =====

The 37 are the 14 new nets, the 19 nets that gained or lost a pin and 4
neighbours whose wires the router moved (``_03746_``, ``_11283_``,
``_16564_``, ``_27223_``). No hold cell was needed, so the stage's hold loop
did not run. The antenna check found no net in violation, so no repair ran.
``frozen`` keeps ``ports``, ``pins``, ``pin_order``, ``outline``,
``placement`` and ``clock_tree``, and excepts only the four new registers,
which join the clock tree's leaf nets as new sinks. Every start cell is
LOCKED in the edited database and written FIXED. Each new cell stands within
1.1 um (lower-left corners, x plus y) of the start cell that it was put
beside, between x = 198 and 229 um and y = 6 and 13 um, next to the register
port's registers and the ``irq`` register.

Scan
----

The synchronizer's first stage matches the scan exclusion and stays off every
chain; the stage stops if it does not. ERR_IRQ_EN follows IRQ_EN's register
on chain 84 and ``error_pending`` follows PUSH_DROPPED's on the same chain,
which grows from 311 to 313 flops. The second stage follows IRQ_EN's second
stage on chain 65, 517 to 518 flops. The longest chain is still 595 (a
slice's). The two ``cfg_clk`` flops sit behind the hold buffers that fed
their successors, and the three successors keep 12.8 to 25.3 ps of hold
slack in the stage's own timing. The stage's chain-length stop was seen to fail on a bad input: a
chain description that gave chain 65 600 flops stopped it with ``eco: chain
65 would hold 601 flops``.

Timing
------

The layout tool's own timing before and after the edit, slow and fast
corners together: setup +6.51 ps before and after, hold +5.48 ps before and
+5.46 ps after. The ECO's own paths keep at least 174.1 ps of setup (into
the ``irq`` register) and 12.8 ps of hold (``error_pending``).

Sign-off, released top (run 010) against the edited top (run 011), in ps
(setup is the least of setup, output setup and recovery; hold the least of
hold, output hold and removal):

======= ====== ====== ========= ========= ========
mode    check  corner run 010   run 011   change
======= ====== ====== ========= ========= ========
func    setup  SS     +6.9      +6.8      -0.1
func    setup  TT     +89.5     +88.4     -1.2
func    setup  FF     +136.5    +136.8    +0.2
func    hold   SS     +28.8     +28.8     0.0
func    hold   TT     +15.8     +14.7     -1.2
func    hold   FF     +6.1      +6.3      +0.2
shift   setup  SS     +1294.8   +1294.8   0.0
shift   setup  TT     +1517.3   +1517.3   0.0
shift   setup  FF     +1635.8   +1635.8   0.0
shift   hold   SS     +28.8     +28.8     0.0
shift   hold   TT     +15.8     +14.7     -1.2
shift   hold   FF     +6.1      +6.3      +0.2
======= ====== ====== ========= ========= ========

TNS is 0 throughout. The worst paths of the released top are unchanged in
place; the changes of up to 1.2 ps come from the clock leaf nets that gained
the new registers and were routed again. The worst setup is still
``m_axi_awready`` into the write address port's skid register (func SS), and
the worst hold ``m_axi_wready`` into the write data port's (FF).

The AXI4 valid and ready outputs fall 589.9 ps after ``core_rst_n`` at SS and
291.3 ps at FF (``m_axi_wvalid``), as in run 010.

The base
--------

The base stages must give release 1.1's routed DEFs byte for byte. This was
checked with checksums of the routed DEFs of three builds: a clean clone of
the release commit 8cb286e rebuilt with eight threads, the development build
after the swap check of ``flow/clock_tree.tcl`` (which reran every stage from
the clock tree), and run 011. Each gave ``lzd_slice.def``
``d90fd6599b4b7166ec89d8c54a299ca1`` and ``lzd_top.def``
``1f3f9d4942fe5c5f374bcb7852db1ec4``, the checksums of run 010's.

Sign-off and own checks
-----------------------

``make signoff`` took 66 min (3,958 s) and ended ``make signoff: passed``.
A first attempt on commit f38095b stopped at the ECO stage, because a clean
build had no ``build/eco/`` folder for the stage's log; commit 06536b6 makes
it first.

================= =========== ===============================================================
level             verdict     checks
================= =========== ===============================================================
``lzd_slice``     PASS        28 passed; ``--release``: PASS, 29 passed
``lzd_top_eco``   OPEN        30 passed, drc open on its pending ``tool:`` row;
                              ``--release``: FAIL on drc alone, 31 passed
================= =========== ===============================================================

The edited top's drc failed only rule M4.W.3, 8,553 markers, all within the
slices' 40 memories (``make block-drc`` on the edited top), as in run 010,
so the row is listed again under ``lzd_top_eco`` (review row E2).
``equiv`` proves the edited netlist equal to the patched copy's synthesis,
``rtl`` to the patched RTL, ``crossings`` takes ``error_pending`` as a
synchroniser, and ``frozen`` and ``goals`` pass as above. The bench passes on
the patched RTL and on both netlists (``gatesim``), with coverage of 99.18%
of lines and 98.52% of branches. The mutant draw takes the same places as the
released top's; mutant 29 now sits on the changed ``irq`` line, and
``directed_r2_match_only`` catches it. 30 of 30 are caught and 15 of 20 in
control logic; the five survivors are the top's control survivors below.

The own checks on the edited top (``make eco-checks``, excerpt in
``runs/excerpts/own_checks.txt``): the scan shift through all 88 chains,
49,617 flops; the four-state reset check on the patched RTL; flat timing in
all four sessions with no budget breach (func SS +5.88 / +24.65 ps setup /
hold, func FF +136.44 / +4.24, shift SS +1257.99 / +24.65, shift FF +1614.68
/ +4.24); the clock figures (link port registers at most 24.78 ps apart, AXI4
port registers 17.10 ps apart at SS and 13.20 at FF); the IR sum (worst
2.13%); the final checks; the DRC inside the slices; and the floorplan
check's chain and scan items on the edited DEF (the top's 24 chains, longest
518; no scan flop off a chain; every scan flop on ``scan_en``).

Mutant survivors of release 1.1
-------------------------------

The release runs of release 1.1 listed eleven survivors. Three now fail a
test in ``tb/``, added inside existing runs because sign-off allows the bench
twelve runs and it has twelve:

========================= ======================================================= =============================
survivor                  test                                                    run that carries it
========================= ======================================================= =============================
slice 8 (full draw)       streams of 65,600 bytes; the mutant ends the chunk      ``r8_latency``
                          with status 7 after 608 bytes
slice 102 (control)       a core reset stepped over a slice's completion; the     ``reset_core``
                          next chunk completes with 0 bytes
slice 110 (control)       the slice's stream round robin checked at the AR port   ``directed_r1_short_tokens``,
                                                                                  ``directed_r2_match_only``
========================= ======================================================= =============================

The other eight were each run as a hand-made mutant through all twelve runs
(all pass), and counted on an instrumented copy of the real RTL. None of them
can change a port in a reachable state, so they stay survivors:

- slice 5: stream 5's owed beats leave the slice's owed count, which only
  feeds ``cmd_ready``; the link's own count holds the next command back, and
  the slice's reaches zero at least 5 cycles before it (7,528 changed
  cycles, none before a ``cmd_valid``);
- slice 17: one write-buffer entry's clock gate leaves reset a cycle early,
  while the copy engine still clears the entry's valid bit (508 such cycles,
  no read without a load);
- slice 22: bit 16 of the match length stuck at 0; the sequencer passes only
  matches of at most 65,535 bytes (124,746 tokens, none with bit 16 set);
- top 91: the sequencer's ``active`` forced to 1; the extra take happens
  only in a chunk's start cycle, where the clear wins (4 times);
- top 94: a stale beat's hold ignored; holds are set only at a stream's
  clear, at a chunk's start, when no beat is owed (never set);
- top 106: the dispatcher drops ``held`` a cycle early in a cfg reset; a
  command cannot be queued that soon after the reset (1 activation, none
  exposed);
- top 108: the length code's Kraft sum zeroed on 35 earlier steps, so it
  still reaches the code stage at 0 (129 visits);
- top 110: slice 2's DONE phase without ``done_ready``; the link holds
  ``done_ready`` high from its second cycle out of reset, before the slice's
  decode leaves reset (696 DONE cycles, none with ``done_ready`` low).

With the new tests the slice's draw catches 27 of 30 and 20 of 20 (release
1.1: 26 and 18), and the top's 30 of 30 and 15 of 20 (run 011, release sign-off runs).

The clock trim's swap
---------------------

``swap_master`` in ``flow/clock_tree.tcl`` now reads the cell's master back
after ``replace_cell`` and stops the stage if it differs. On a routed top it
stopped with ``clock: rebuffer5395 is still BUFx4_ASAP7_75t_R, not
NAND2x1_ASAP7_75t_R`` when asked to give a buffer a NAND2's master, and
passed on a buffer-to-buffer swap. Every swap of run 011 took, since the
routed DEFs equal run 010's.

The ECO stage's margins
-----------------------

``make flow-correlation`` ran on run 010's routed top and on dev run 011a's
edited top, whose DEF equals run 011's (checksum
``d8c35bae4ba68f2a7ff9fa8a613c6c8f``). Its first run on run 010's layout
failed: 956 ends appear in two of sign-off's path groups, and the path
report returned two paths for one end. The script now keeps the worst slack
per end and picks each path by its start as well. It now also reports the
clock arrival at each slice's clock pin and link registers under both
extractions, and the 20 nets nearest their slew limit (excerpt in
``runs/excerpts/flow_correlation.txt``).

======================================== =================== ===================
figure                                   run 010             run 011a (edited)
======================================== =================== ===================
sign-off reads the slices' side later    5.26 to 8.34 ps     4.79 to 7.79 ps
than the flow, against the top's link
registers
the 6 ps link allowance                  short by up to      short by up to
                                         2.34 ps (slice 2,   1.79 ps (slice 2,
                                         SS)                 SS)
largest slew ratio, sign-off over flow,  1.094 (SS)          1.136 (FF,
on the 20 nets nearest their limit                           ``net5395``)
the 15% slew margin (covers 1.176)       holds               holds
======================================== =================== ===================

The link allowance does not hold: on run 010's layout sign-off reads the
slices' clock pins 14.2 to 17.5 ps later than the flow, and the top's link
registers 8.6 to 9.6 ps later, nearly all of it in the extraction (the plain
timer on the flow's parasitics lies within 0.1 ps of the flow). The link figures still pass, at most
24.78 ps apart against 30. The slew margin holds on the nets read, but the
flow itself leaves one pin, ``g_slice[0].u_link.u_out_beat.q[51]$_DFF_P_/D``,
at 0.968 of its limit at SS, where sign-off reads 0.865; why the stage's
repair left it was not traced. ``net5395`` is the buffered ``reg_wdata[1]``,
which the ECO gave a new load. Neither margin was changed, since the
released stages must rebuild release 1.1 as it is.

What was not run or not checked
-------------------------------

- The stage's hold loop and antenna repair did not run, since nothing needed
  them; their code is not exercised. Of its stops, only the chain length was
  seen to fail on a bad input.
- The bounds on rerouted nets allow one ripped-up neighbour per new cell,
  which the router's behaviour, not the netlist change, decides; 4 were seen.
- Sign-off does not judge the inside of the new crossing beyond its
  structure. The bench covers the latency bounds of *Interface* at the
  default clock periods and at two others.
- A CTRL write that clears IRQ_EN and sets ERR_IRQ_EN while both terms hold
  drops ``irq`` for up to a ``cfg_clk`` cycle. *Interface* and the
  integration notes state it; the design keeps it, as the plan has it.
- The 1,869 hold cells that the top gained in run 010 are still untraced.
- ``make flow-correlation``'s self-test still covers a missing input only;
  its new tables were seen to fail by hand on a missing link line, a missing
  report and a missing pin.

