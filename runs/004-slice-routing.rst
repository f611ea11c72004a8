Slice clock tree, routing and first sign-off
============================================

The slice was taken from its placed database through the clock tree, global
and detailed routing, fill and the GDS (``make final-lzd_slice``), and signed
off with ``signoff run signoff/lzd_slice.toml``. All layout runs used eight
threads. Slack below is the flow's own, worst over the slow and fast corners,
with the aim at sign-off (``pnr_aim_at_signoff``) from placement on.

Clock tree
----------

The first tree took the kit's default buffers and clock wire model. It came
out 409 to 427 ps deep in nine levels, and hold repair added 8,973 buffers:

::

    [INFO CTS-0901]  Latency 408.9 - 426.9 ps, skew 18.0 ps
    [INFO RSZ-0032] Inserted 8973 hold buffers.
    worst path u_copy.recent_segment_1[0] to u_copy.u_history.bank[0] addr_in[2], -138.82 ps

The hold endpoints were the ``SE`` pins: the layout mode timed ``scan_en``
from the ideal clock edge, 440 ps ahead of the flops behind the tree. The
memory inputs need 50 ps of hold at every corner, which took most of the
rest, and hold cells that were put in after setup repair landed on the long
paths into the memories.

============================================== ============ ===========
change                                         CTS WNS (ps) hold cells
============================================== ============ ===========
first tree                                     -138.8       8,973
``scan_en`` from the mean arrival, LVT tree    -102.3       7,948
  cells, M5 clock wire (latency 248 to 264 ps)
setup and hold repaired together               -75.6        8,354
aim at sign-off from placement                 -67.5        7,921
high effort, area at 10% a percent of period   -24.8        8,499
``out_ready`` budget 400 ps                    +2.84        n/r
============================================== ============ ===========

After high effort the only ends left were the five output-queue clock gates:
``out_ready`` selects their enables, and the tree clocks the gates about
110 ps ahead of their registers. The top drives ``out_ready`` from a
register next to the slice, so its budget became 400 ps (the interface
states it).

Routing
-------

Global routing ended with one gcell edge over by one track; detailed routing
left three M4 spacing markers at ``rd_out[0]`` of the upper macro of each
stack, against the lower macro's obstruction, where the macros abutted.
Stacked macros now stand 1.08 um apart, and the route is clean.

=================== ============== =============
stage               setup WNS (ps) hold WNS (ps)
=================== ============== =============
clock tree          +4.48          +0.39
global route        +11.44         +2.84
detailed route      +12.04         +5.05
=================== ============== =============

First sign-off
--------------

The first ``signoff run`` (commit af36383) failed five checks:

::

    fail port_buffers: 8 ports meet logic with no buffer or pad between: core_rst_n, fetch_valid, ...
    fail removal/shift/SS: -0.070641 ns, core_rst_n to u_reset_sync.u_stage1/RESETN
    fail hold/shift/FF: -0.004666 ns, core_rst_n to fetch_rst_n$_DFF_P_/D
    fail paths: 1 of 5 exceptions match no path in any mode: set_false_path at constraints/lzd_slice.sdc:72
    fail synth/test=workload: lzd_slice_link.sv:232: Assertion failed ... input beat while in_ready is low

Fixes (commits d5bfc71 and 62fcc73): every port gets a buffer of its own and
repairs keep it, the scan ports' buffers stand at their pins, the layout
mode times the reset pin's hold and removal as ``shift`` does, the unused
``func`` hold exception went, and the testbench asserts both resets before
the first clock edge, so no assertion judges flops that no reset has set.

The second run, on the layout of commit d5bfc71 and the testbench of commit
62fcc73, gave SIGNOFF PASS (27 checks passed, six not applicable):

=============================== ===================== =====================
figure                          first run (af36383)   second run (d5bfc71)
=============================== ===================== =====================
setup slack, func slow          +61.6 ps              +72.3 ps
hold slack, worst               -70.6 ps (shift)      +9.6 ps (func fast)
utilization                     n/r                   58.18%
power                           55.74 mW              55.64 mW
IR drop                         n/r                   0.30% (2.1 mV)
DRC, router markers             0, 0                  0, 0
clock latency, skew             n/r                   262 ps, 12.8 ps
=============================== ===================== =====================

The flow's own slack (+12.0 ps) was 60 ps under sign-off's: the sign-off aim
counts crosstalk and a 4% factor on late data, which sign-off's timing does
not.

In that layout each memory had a leaf buffer of its own, on a branch that
the tree builder built for the macros. The tree is now built without the
memories, and each memory joins the register tree (the record of the top's
clock tree gives the method), so the slice was laid out and signed off
again; ``runs/index.rst`` has the figures.
