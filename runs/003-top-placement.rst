Top placement
=============

The top was placed on the slice's abstract and slow-corner timing view, with
``make layout-lzd_top``, at commit ef1a299. Timed in ``func`` at the slow
corner on the placed database:

::

    worst slack -621.0 ps (scan_in to S3), TNS -38.45 ns

Timed in the layout mode of the SDC the worst path was ``scan_en`` to S3
(-803.7 ps). The failing paths:

=============================================================== ==========
path                                                            slack (ps)
=============================================================== ==========
``core_rst_n`` to S3's handshake gates, back through
``fetch_valid`` into the link registers (937.5 ps bound)        -846.8
``scan_in[48..63]`` and ``scan_out[48..63]`` to and from S3     -558.9
``core_rst_n`` through the port synchronizer to the AXI4
valid and ready pins (610 ps output delay counted)              -520.9
``u_read_engine.u_ar_stage`` (register to register)             -82.0
=============================================================== ==========

Diagnosis: the raw reset's asynchronous paths were bounded as if they were
synchronous data. A handshake pin must fall within a period of the reset's
edge, and the fabric that reads it is in reset itself, so its 610 ps input
delay does not apply. Paths from the raw reset into registers end on flops
that the same reset holds for at least 34 cycles. The scan ports carry
nothing outside shift, since every SE pin is on ``scan_en`` and ``scan_en`` is
0 there. The AR stage's arbiter waited for the stage to be free before it
picked.

Fixes, in commit 5998ea4: one period from ``core_rst_n`` to the five AXI4
handshake pins, two periods to the registers, two periods for the core scan
ports outside shift, and in the RTL the arbiter picks regardless of the stage
and masks its grant afterwards, while the slice links count an accepted
request one cycle late.

======================== =========== ===========
figure                   before      after
======================== =========== ===========
func WNS                 -621.0 ps   +24.8 ps
func TNS                 -38.45 ns   0
layout-mode WNS          -803.7 ps   +23.08 ps
======================== =========== ===========

The ``after`` layout-mode figure is from ``make layout early`` at commit
5998ea4. Hold, the clock tree, routing and the fast corner were not run.
