Top clock tree and routing
==========================

The top was taken from placement through the clock tree, routing, fill and
the GDS with the flow of ``runs/004-slice-routing.rst``, in a build folder of
its own on the routed slice's views, with six threads. Slack is the flow's,
worst over slow and fast, at the stage named.

Clock tree
----------

A slice's registers see the clock about 267 ps (slow) after its pin, and
the pins stand up to 550 um from the west clock pin, so the top's registers
sit 550 to 600 ps deep whatever the tree. Five trees were tried:

===================================================== ============= ============ ==============
tree                                                  registers     setup WNS    hold WNS
                                                      (slow, ps)    (ps, stage)  (ps, stage)
===================================================== ============= ============ ==============
hand-placed trunk (six ``BUFx16f``, 60 um apart),     330 to 610    -331.5 (CTS) -136.1 (CTS)
then the tree builder
the tree builder alone                                268 to 558    -217.8 (GR)  -91.7 (GR)
hand-placed trunk, tree built from its end and every  151 to 420,   n/r          -207 (before
gate's net (``-clk_nets``)                            288 apart                  repair)
slices' trunk and delay cells, balanced at slow       582 mean      -86.8 (CTS)  -40.9 (CTS)
the same, balanced on the mean of slow and fast       605 mean      -89.0 (CTS)  -48.0 (CTS)
===================================================== ============= ============ ==============

The tree builder buffered the hand-placed trunk again (three ``BUFx24``
ahead of it and a cloned stage), and with the trunk's and gates' nets listed
it left gated branches unbalanced. Alone it put the memories and the slices
on a macro tree of their own, so that the memories were clocked up to 90 ps
before the registers that feed them (``u_write_engine.region_count[15]`` at
727.9 ps, the output buffer at 637.3 ps) and those paths missed setup by
263.6 ps at global route, with 18,000 hold cells.

The kept tree takes the memories and slices off the clock nets before the
builder runs. The slices hang on a trunk of their own along the south strip,
the memories join ungated buffers of the register tree, and delay cells at
the register tree's root bring the top's registers to the slices' registers.
The balance printed by the tree stage:

::

    clock: block registers at 590.4 ps, top registers at 402.8 ps (slow); 393.7 and 253.8 ps (fast)
    ...
    clock: block registers at 586.7 ps, top registers at 604.8 ps (slow); 391.9 and 373.9 ps (fast)
    clock: 9 delay cells at the register tree's root

A delay cell adds 22.6 ps at slow and 13.4 ps at fast, where the slices'
latency falls from 267 to 166 ps, so the two corners can't both balance:
the top's registers end 18 ps late at slow and 18 ps early at fast.

Margins
-------

With that tree the top still missed by 89 ps (setup) and 48 ps (hold) after
the tree. Two causes:

- The slice's views had been written with the flow's sign-off aim, which put
  724 ps on ``core_clk`` to ``out_valid``. They now carry plain timing.
- The AXI4 inputs need about 79 ps of hold delay at the fast corner (5%
  derates on a 370 ps tree, 10 ps of uncertainty and the flops' hold), which
  costs about 134 ps at slow, against about 160 ps left for setup once the
  aim's allowance for crosstalk was counted. Sign-off's timing counts no
  crosstalk, so the top aims without it (``aim_coupling`` 1 in its settings).

========================= ============== ==============
stage                     setup WNS (ps) hold WNS (ps)
========================= ============== ==============
clock tree                +5.63          -22.25
global route              +6.93          -29.84
detailed route            +5.61          -3.85
========================= ============== ==============

Global routing ended with no overflow (the tightest gcell at 119% of what
detailed routing can fill), and detailed routing left no marker.

Routing before that
-------------------

An earlier placement put the west pins from 2 um to the top of the die,
beside slice S0, which stands only the 1.08 um core spacing from the edge.
Global routing warned that 230 nets had to cross the strip from (0.0, 42.2)
to (1.1, 301.6) um, which held 133 tracks at those settings, so the route
could not finish.

All west pins now stand beside the south strip (2 to 39 um). The scan ports'
buffers had been placed at the last flop of each chain, which left a 1.7 ns
wire to ``scan_out[72]``; they now stand at their pins.

First sign-off
--------------

``signoff run signoff/lzd_top.toml`` on this layout (flow of commit 8538a0c)
failed six checks; the drc and mutant checks had not finished when the run
was stopped. The report's lines, the diagnosis and the fix of each (commit
e6a88e3):

- structure: the fixed AXI4 attributes (constant outputs) and three unread
  response bits. They are listed under ``[[allow]]`` with their reasons.
- crossings: synthesis merged the reset synchronizer's ``test_mode`` bypass
  into an OA222 with a consensus term of the raw reset, so ``cfg_rst_n``
  reached 759 clock-gate enables past ``test_mode``. The bypass is now an
  AO22 and an inverter of the kit, instantiated, which synthesis keeps.
- slack: setup in ``func`` by 38.0 ps from ``core_rst_n`` to the open
  ``in_ready`` pins of slice 3 (now bounded to four periods, since nothing
  reads them); setup in ``shift`` by 4.1 ns into the crossing synchronizers
  (the bound between the clocks is now the mode's period, not the functional
  one); hold by 4.2 ps at 17 memory inputs (the top's flow now keeps 6 ps of
  hold margin).
- gatesim: from a random start state the slice's registered unit resets
  were released before the first edge, and the copy engine's overflow
  assertion fired in slice 2 (seed 2 and all ones). The copies now assert
  with the synchronizer and release a cycle after it.
- ir: 2.85% on VDD and 2.99% on VSS at the slices' pins, against 2.0%. Bump
  rows now stand 25 um apart, and the M8 straps 12.5 um.
- lvs: one short, a signal wire on M4 below the core's south edge at
  (302.13, 1.05) against a power via stack. M3 and M4 are blocked there.

Passed: lock, rebuilt, placement, size, grid, design, rtl, equiv,
parasitics, electrical, corners, bench, macros, coverage, exceptions,
clocks, constrained, sdc, routing and power.
