Baseline of the 1.2 GHz grade on release 1.5's layouts
======================================================

The 1.2 GHz grade runs core_clk at 833.3 ps and gives the AXI4 fabric 541.7 ps
(65% of the period), where release 1.5 gives it 610 ps. Before anything is
laid out again, release 1.5's routed slice and base top were timed with the
grade's constraints (``LZD_GRADE=1200``) and limits, to see what the shorter
period breaks and by how much. The slice's budgets at the grade (500 ps,
``out_ready`` 356 ps) are provisional. The layouts are those of run 014
(slice DEF md5 4410f502..., base top 2b50354f...), rebuilt by ``make`` in the
working build folder.

.. code-block:: sh

   signoff run signoff/lzd_slice_1200_baseline.toml --only timing --out build/signoff-base-slice -j 4
   signoff run signoff/lzd_top_1200_baseline.toml --only timing --out build/signoff-base-top -j 6
   # build/checks-base/signoff/lzd_top and lzd_slice link to the two folders above
   LZD_GRADE=1200 make flat-timing SIGNOFF_DIR=build/checks-base/signoff CHECKS_DIR=build/checks-base
   LZD_GRADE=1200 make axi-room SIGNOFF_TOP=build/signoff-base-top OUT=build/checks-base/axi_room

Both sign-off runs read the constraints of commit 4caea78 (sign-off's input
hashes), and flat timing ran at the same commit. ``make axi-room`` ran at
commit 9374b72, which adds TT, the AXI4 outputs and the columns at 610 ps.
Every figure below comes from these four runs, in ps.

============= =========================== ========================================
level         verdict (``--only timing``) failing items
============= =========================== ========================================
``lzd_slice`` ``SIGNOFF FAIL``, 7 passed  slack: setup func SS
base top      ``SIGNOFF FAIL``, 7 passed  slack: setup func SS, min_period func SS
============= =========================== ========================================

Hold passes at every corner at both levels, and the top's clock items pass
(port registers at most 26.9 ps from the mean at SS, against 41.7 ps).

Slice
-----

Setup at SS is -46.5 ps, with 252 of 20,109 ends failing and a TNS of
-1.63 ns. Hold is +27.4 ps at SS, +15.2 ps at TT and +8.0 ps at FF, and output
setup is +93.2 ps at SS. The failing ends by start and end module:

============================================ ==== ===== =======
start -> end                                 ends worst TNS
============================================ ==== ===== =======
decode sequencer -> decode sequencer         5    -46.5 -130.5
fetch readers -> fetch readers               160  -18.5 -1118.3
copy -> history clock-gate enables           2    -17.4 -29.6
fetch -> fetch                               6    -17.1 -33.6
length decoder -> decode sequencer           5    -14.2 -49.3
copy -> copy                                 5    -11.6 -27.7
decode builder -> decode builder             11   -10.0 -32.0
fetch requester -> fetch requester           9    -9.4  -32.9
fetch readers -> decoders and builder        27   -9.1  -101.9
offset decoder and literals -> fetch readers 5    -7.5  -18.7
fetch requester -> fetch                     4    -5.7  -12.8
literal queues and copy, other pairs         13   -5.1  -42.8
============================================ ==== ===== =======

The worst three ends are ``u_decode.u_sequencer.stage1_literals`` into
``literals_left``. The readers' two large groups are ``shift_offset`` into
``window_q`` (61 ends) and ``window_q`` into ``g_lane[*].value`` (66 ends),
both at -18.5 ps. The slice's abstract gives a minimum period of 885.5 ps at
SS, so the top's ``min_period`` item fails by 52.2 ps at each slice's
``core_clk`` pin.

Top
---

Setup at SS is -54.3 ps, with 68 of 25,289 ends failing and a TNS of
-707.6 ps. Hold is +23.7 ps at SS, +13.8 ps at TT and +4.5 ps at FF. By class
of start and end, worst of each:

====================== ====== ========= ======== ====== ======= =======
class                  ends   failing   setup SS TNS    hold FF hold TT
====================== ====== ========= ======== ====== ======= =======
register -> register   21,371 11        -30.9    -87.4  +4.7    +13.8
register -> memory     1,064  26        -54.3    -449.4 +4.5    +39.2
memory -> register     818    0         +43.9    0      +242.0  +238.3
register -> slice      844    0         +75.8    0      +42.5   +74.0
slice -> register      774    0         +91.6    0      +46.3   +65.6
input port -> register 1,302  31 (AXI4) -22.5    -170.8 +4.5    +14.3
register -> output     443    0         +68.3    0      +38.1   +54.3
====================== ====== ========= ======== ====== ======= =======

The register ends that fail are ``arrive_pointer`` into the input buffers'
``addr_in`` (6 ends, -54.3 ps), the write queues' ``count`` into the output
buffers' ``wd_in`` (11, -49.1), ``u_order.read_index`` into the output
buffers' ``addr_in`` and ``ce_in`` (6, -31.0), ``available`` into
``g_slice[*].u_next_addr`` (6, -30.9), ``write_error`` into ``wd_in`` (3,
-10.8), and five ends at -6.5 ps or better. The memories have a typical view
only, so the 26 memory ends are estimates at 10% derate.

Links in flat timing
--------------------

Flat timing times both levels as one design against the grade's budgets:

========== ========= ========= ======== ======== =============== ======
session    setup WNS setup TNS hold WNS hold TNS budget breaches result
========== ========= ========= ======== ======== =============== ======
func slow  -54.93    -8780.68  +23.65   0        0               FAIL
func fast  +103.74   0         +3.14    0        0               PASS
shift slow +1290.07  0         +23.65   0        0               PASS
shift fast +1635.98  0         +3.14    0        0               PASS
========== ========= ========= ======== ======== =============== ======

func slow fails on setup alone, on the top's memory and AXI4 ends and the
slices' own paths (-46.56 ps in each placement). None of the 50 worst ends
that the session lists is a link end, and no budget is exceeded. Flat timing
reads some ends a little worse than sign-off, the readers' ``window_q`` at
-21.84 ps (-18.5 in the slice's sign-off) and ``u_aw_port.skid_full`` at
-24.53 ps (-22.5), and the difference was not traced. The top side against
the budget by bus, worst bit over the four placements, at slow:

================ ========= ====== ======== ====== ======================
bus              direction budget top side margin worst bit
================ ========= ====== ======== ====== ======================
``out_data``     output    500    494.3    5.7    ``g_slice[3]``, bit 50
``in_stream``    input     500    471.8    28.2   ``g_slice[0]``, bit 0
``in_data``      input     500    470.8    29.2   ``g_slice[1]``, bit 94
``fetch_ready``  input     500    442.8    57.2   ``g_slice[0]``
``out_ready``    input     356    295.8    60.2   ``g_slice[0]``
``out_valid``    output    500    438.9    61.1   ``g_slice[0]``
``in_valid``     input     500    431.4    68.6   ``g_slice[1]``
``fetch_block``  output    500    429.1    70.9   ``g_slice[3]``, bit 10
``fetch_stream`` output    500    422.1    77.9   ``g_slice[3]``, bit 2
================ ========= ====== ======== ====== ======================

The other eleven buses keep at least 104.2 ps. At fast the least margin is
211.7 ps (``out_ready``). The least hold side is +26.9 ps (``g_slice[2]``
``out_data[76]``, slow session) against a minimum of 0.

AXI4 ports
----------

``make axi-room`` reproduced sign-off's slacks at all 278 AXI4 input ends and
the 385 timed AXI4 outputs at SS, FF and TT to 0.0001 ps, with the same port
delays (541.7 ps, read back from the timer and from sign-off's constraints)
and the same reference registers. The room is the setup at SS plus *r* times
the hold at FF, and at TT plus *r* of SS over TT (about 1.5) times the hold at
TT. The last two columns are the setup at SS and the room if the fabric kept
610 ps, that is 68.3 ps less. Worst of each class:

============================== ==== ======== ======= ======= ===== ======= ======== =======
class                          ends setup SS hold FF hold TT room  room TT setup at room at
                                                                           610      610
============================== ==== ======== ======= ======= ===== ======= ======== =======
read data                      256  -7.0     +5.8    +15.8   +27.6 +45.4   -75.3    -40.7
read id, response and last     6    -13.6    +5.7    +17.7   +8.7  +32.4   -81.9    -59.6
``rvalid``                     2    +0.2     +5.6    +14.3   +24.0 +33.7   -68.1    -44.3
ready inputs into flops        7    -22.5    +5.3    +14.6   -6.4  +13.9   -90.8    -74.7
ready inputs into gate enables 3    -11.6    +7.6    +20.7   +3.7  +19.0   -79.9    -64.6
``bvalid``, ``bid``, ``bresp`` 4    -12.1    +4.5    +14.4   +28.0 +36.5   -80.4    -40.3
============================== ==== ======== ======= ======= ===== ======= ======== =======

Every end meets the aim of +3 ps of hold at FF and at TT. Setup at SS fails at
31 ends (23 read data, 5 ready into flops, and one each of ``rresp``,
``bvalid`` and the read-address gate), and 92 ends are under the aim of
+10 ps. At 610 ps no end keeps positive setup, and two keep room. The worst
ends are ``m_axi_awready`` into ``u_aw_port.skid_full`` (setup -22.5 ps) and
``m_axi_arready`` into ``u_ar_port.port_full`` (room -6.4 ps).

The AXI4 outputs hold +68.3 ps of setup at SS (release 1.5: +104.2) and
+126.2 ps at TT, and +38.1 ps and +54.3 ps of hold at FF and TT. If the fabric
kept 610 ps, the worst setup would be 0.0 ps. The worst is ``m_axi_awvalid``
from the port reset synchronizer ``u_core_port_reset_sync.u_stage2``, and the
other valids follow (``bready`` +74.3, ``wvalid`` +78.5, ``arvalid`` +80.3).
The 46 outputs that are held constant have no path.

Ready inputs, path by path
--------------------------

``ready_paths.md`` in the axi-room folder lists every path point by point.
Every port counts from the budgets' reference register, whose clock arrives
at 593.9 ps (late) at SS, 332.1 ps (early) at FF and 399.3 ps (early) at TT.
No clock pessimism is credited between that register and the capture
register: at ``port_full`` the required time at SS is 833.3 + 509.0 - 28 -
23.7 = 1290.6 ps. Setup at SS therefore sets the reference's late arrival
against the capture register's early one, 84.9 ps apart for the read-address
registers and 97.7 ps for the write-address and write-data registers.

At each of the ten ends the worst setup path at SS and the worst hold paths at
FF and TT run through the same cells. The cells with their delay at SS (LVT
unless marked RVT), the data path from the port, and the capture clock with
the slack in brackets:

========================== ======= ============================================== ======= ============= ======= ============= =======
end                        port    cells on the path, SS delay                    data SS capture SS,   data FF capture FF,   hold TT
                                                                                          early                 late
========================== ======= ============================================== ======= ============= ======= ============= =======
``u_ar_port.port_full``    arready hold ``BUFx3`` 20.9, ``HB1`` RVT 39.9,         173.0   509.0 (-18.1) 63.6    375.3 (+5.8)  +21.6
                                   ``OR3`` 42.8, ``AO32`` 36.3, ``INV`` 12.1,
                                   hold ``BUFx3`` 18.8
``u_ar_port.skid_full``    arready hold ``BUFx3`` 20.9, ``HB1`` RVT 39.9,         157.9   509.2 (-3.2)  66.0    375.3 (+8.2)  +25.0
                                   hold ``BUFx3`` 28.5, ``NOR3`` 34.6,
                                   hold ``BUFx3`` 29.7
``u_ar_port`` gate ``ENA`` arready hold ``BUFx3`` 18.1, ``HB1`` RVT 39.8,         88.2    490.8 (-11.6) 37.2    364.1 (+7.6)  +20.7
                                   ``OR3`` 27.9
``aw_accepted``            awready ``BUFx6f`` 20.3, hold ``HB1`` RVT 29.7,        148.8   496.2 (-18.1) 60.1    363.3 (+15.7) +30.1
                                   ``AND3`` 35.6, hold ``HB1`` RVT 29.9,
                                   hold ``HB1`` RVT 29.4
``u_aw_port.port_full``    awready ``BUFx6f`` 22.5, ``INVx4`` 8.8, ``NAND2`` 9.1, 142.5   496.0 (-10.9) 58.2    363.1 (+13.8) +23.2
                                   hold ``HB1`` RVT 31.3, ``BUFx3`` 22.7,
                                   ``AO32`` 33.3, ``INV`` 10.7
``u_aw_port.skid_full``    awready as ``port_full`` up to ``BUFx3`` (94.4),       149.8   496.4 (-22.5) 60.0    363.6 (+14.6) +29.2
                                   hold ``BUFx2`` RVT 29.9, ``AOI21`` 20.8
``u_aw_port`` gate ``ENA`` awready ``BUFx6f`` 20.3, ``INVx4`` 7.7, ``NAND2`` 11.6 43.9    462.0 (+7.9)  19.7    340.1 (+14.2) +21.5
``u_w_port.port_full``     wready  ``BUFx6f`` 22.1, ``OR2`` 29.1, ``AO32`` 35.8,  127.7   496.2 (+11.5) 50.5    363.3 (+5.3)  +14.6
                                   ``INV`` 9.5, hold ``HB1`` RVT 27.7
``u_w_port.skid_full``     wready  ``BUFx6f`` 22.1, ``OR2`` 29.1, ``AOI21`` 16.5, 136.6   496.1 (+1.8)  57.1    363.2 (+12.9) +26.2
                                   hold ``HB3`` RVT 65.2
``u_w_port`` gate ``ENA``  wready  ``BUFx6f`` 19.8, ``INVx3`` 7.8, ``NAND2`` 14.7 46.8    433.0 (+5.1)  20.0    319.1 (+32.9) +45.8
========================== ======= ============================================== ======= ============= ======= ============= =======

Wires take 2.3 to 4.8 ps of each path at SS. The gate ends are set by the
clock gate's setup check on ``ENA`` (83.9 and 80.0 ps at SS at the read- and
write-address gates, 50.8 ps at the write-data gate) and by their early
clocks, 18 to 63 ps ahead of the registers of the same port at SS. On
``m_axi_arready`` the input buffer ``input3`` is an ``HB1xp67`` and takes
39.9 ps at SS behind the hold cell ``hold13012``, and all three read-address
ends share both cells.

Against the plan
----------------

The plan expects about -47 ps in the slice and a room of -6.4 ps (ready into
flops), +3.7 ps (ready into gate enables) and +8.7 ps (read id, response and
last) at the AXI4 inputs. The measurement agrees: -46.5, -6.4, +3.7 and
+8.7 ps. It adds three findings that the plan does not give. The top's own
memory ends fail by more than the slice (-54.3 ps into the input buffers'
addresses), the slice's abstract fails the top's minimum-period item by
52.2 ps, and 31 AXI4 input ends miss setup at SS outright, though none misses
hold.

What failed or went unchecked
-----------------------------

- Both sign-off runs fail on slack, and flat timing fails in func at slow on
  setup alone. These are the grade's findings on release 1.5's layouts.
- Only sign-off's timing, clock, constraint and electrical checks were run.
  The others were not, since the layouts are release 1.5's.
- The memory ends are timed on typical-only views at 10% derate.
- The slice's budgets at the grade are provisional, so the budget table will
  move with them.
- ``make axi-room`` was not run again on release 1.5 at its own period after
  the change. Its self-test (``make axi-room-selftest``) passed on this run,
  failing on each of its four bad inputs.
