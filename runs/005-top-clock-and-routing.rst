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
  crosstalk, so the top aims without it (``set_signoff_aim -coupling 1``).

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
beside slice S0, which stands only the 1.08 um core spacing from the edge:

::

    [WARNING GRT-1285] 230 nets must cross the edge of the area from (0.0, 42.2) to (1.1, 301.6) um,
    but at these settings the router counts 133 tracks across it, so the route can't finish.

All west pins now stand beside the south strip (2 to 39 um). The scan ports'
buffers had been placed at the last flop of each chain, which left a 1.7 ns
wire to ``scan_out[72]``; they now stand at their pins.
