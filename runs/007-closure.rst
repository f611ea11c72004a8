Closure of the first full pass
==============================

Run 006 left the top with a setup miss at the slice links, hold misses at
an output buffer memory, a tree that clocked the top's link registers 76 to
86 ps after the slices', flat timing failing in every session, and a slice
at 58.15% routed. Each class below was fixed at its cause and judged on dev
runs: the flow from synthesis to GDS in a build folder (eight threads), then
``signoff run --only parasitics,corners,slack,clocks,electrical`` of each
level and the project's flat timing and clock figures on those parasitics.
Dev runs are named 007a to 007f by the commit whose layout they judge. The
release run that follows them is run 008.

======= ========= =============================================================
run     commit    change judged
======= ========= =============================================================
007a    e053b65   tree balanced on the slices' port registers; delay cells
                  for hold; slice aim without crosstalk; memories clocked early
007b    46d5559   every layout stage at sign-off's plain tables; ECO at 15 ps
                  on memory inputs; fill put back after the ECO
007c    2a6c044   layout times the top's side of slice outputs 100 ps short
007d    53f29f8   ECO also pads paths from input ports (15 ps)
007e    9aeb5f8   ECO sees every end under its targets; ports at 25 ps
007f    59fa80a   ports at 35 ps
======= ========= =============================================================

Clock offset at the links
-------------------------

The top's register tree was held back at the clock pin until its mean met
each slice's clock pin arrival plus the view's ``max_clock_tree_path``. That
figure is the slice's latest register, 250 ps at slow, while its port
registers sit at 219 to 235 ps. The balance also ran on the tree's estimate of
the slices' trunk, which read 319 ps at the slices' pins where the routed
trunk gave 268 to 278 ps. The top's link registers ended 76 to 86 ps after
the slices' port registers at slow.

The slice's abstract now writes the mean clock arrival at its 413 port
registers per corner (``lzd_slice_slow_port_clock.txt``: 225.4 ps slow,
141.4 ps fast in 007b). The top's register tree taps the slices' trunk at
the last buffer that leaves its link registers ahead of the slices' port
registers at both corners, so the two sides share the trunk, and delay
cells at the tap close the rest by the smaller of the two corners' gaps.
Every stage from the tree on was run again, so no hold cell of the old
offset stays.

=================================== ================ ================ ===============
link port registers apart (ps)      run 006          007a             007f
=================================== ================ ================ ===============
slow, slices 0 to 3                 90.6 to 100.4    24.4 to 27.9     14.1 to 26.7
fast, slices 0 to 3                 28.3 to 42.6     13.9 to 28.8     22.4 to 32.9
top clock latency, slow (sign-off)  585              525              516
=================================== ================ ================ ===============

In 007f the west slices' pins arrive 5 to 6 ps after the east ones once
routed (273.9 and 273.2 against 268.3 and 267.5 ps at slow), which the
tree's estimate did not show (319.5 to 318.1 ps). With the slow and fast
gaps split by the top's delay cells, slices 0 and 1 end 30.84 and 32.89 ps
apart at fast. That stays open (``own:clock-figures``).

Flow against sign-off
---------------------

The routed top of run 006 was timed in the flow's session and as sign-off
times it, each with both parasitics (``make flow-correlation``). The
correlation script reproduces sign-off's slack at every end to 0.00 ps.
Three causes came out:

- The layout tool's own aim at sign-off, set in ``flow/place.tcl``, takes
  late data at 0.94 of the tables and adds an allowance on stacked inputs.
  It read setup 53.2 ps better on the slice links and 46.0 ps better from
  register to register than the same session at plain tables.
- The flow's extraction has 3 to 6% less via resistance, more capacitance on
  M2 to M5 (up to 1.205 times on M2) and less on M6 and M7 (0.893 times on
  M7). No option of the extractor moved that. It reads hold at the memories'
  inputs up to 14.4 ps better, through the M7 clock wire to the memory.
- The flow picks the port budgets' reference register for both corners at
  once, sign-off for each corner on its own.

Setup at slow and hold at fast on the run 006 top (ps, worst end of each
class):

=============================== ========= ========= ========= ========= ========= =========
class                           setup,    flow      flow at   hold,     flow      flow at
                                sign-off  before    tables    sign-off  before    tables
=============================== ========= ========= ========= ========= ========= =========
memory address and write        10.0      31.5      -1.8      9.9       11.1      11.1
memory data                     77.4      88.3      59.7      -2.1      6.4       6.4
slice links                     -19.3     26.4      -26.8     7.8       7.9       7.9
AXI4 ports                      -0.6      5.0       -0.9      0.4       2.3       0.9
register to register            23.7      50.5      4.5       7.9       8.5       8.5
=============================== ========= ========= ========= ========= ========= =========

Every stage now times at plain tables (``pnr_aim_at_tables``). The flow then
reads setup at most 5.6 ps better than sign-off on any class, so the top's
routed repair aims at 6 ps instead of 20. The ECO stage pads memory inputs
below 15 ps of hold and paths from input ports below 35 ps, each with an HB1
delay cell before the pin of the path where setup has most to spare. It
first took only the worst 1000 hold paths, which register-to-register ends
filled (007d); it now takes every end under its targets (007e). The last
port figure came from flat timing: the flow read 26.1 ps at slice 0's
``scan_in[4]``, whose slice-side minimum flat timing found 1.4 ps short
(007e).

============== ============== ============== ============== ============= =============
top, ps        run 006        007a           007b           007c          007f
============== ============== ============== ============== ============= =============
setup func SS  -19.3          -3.2           +5.9           +7.3          +3.2
hold FF        -2.1           +0.4           +2.6           -0.15         +6.2
============== ============== ============== ============== ============= =============

The 007a miss ran from ``m_axi_rvalid`` into the enable of the R data
register's clock gate, which the tree clocks 188 ps ahead of the mean; the
flow read it 7.7 ps better than sign-off until it timed at plain tables. The
007c miss was the hold at slice 0's ``scan_in[8]``, which the flow read at
13.8 ps.

Slice utilization and hold cells
--------------------------------

The routed slice of run 006 held 10,226 hold buffers. Classified by their
loads, about 7,500 padded scan paths into SI pins and 955 the memories'
inputs. The tree's hold repair alone put in 8,550, for 1,947 ends: the
aim's default allowance for crosstalk padded every short path, which
sign-off does not count. The slice now counts no crosstalk (as the top
already did, and since 007b both time at plain tables), and hold repair may
take the kit's HB delay cells. The memories whose inputs have setup to spare
are clocked up to 50 ps early: at the tree's estimate before repair only the
literal decoders' tables qualified, and they lost their hold cells. The
outline is then sized for the routed slice: the layout adds 8.3% to the
netlist's cell area, so ``placement_growth`` is 8.5.

============================ ================== ================== ==================
slice                        run 006            007a               007b to 007f
============================ ================== ================== ==================
die (um)                     117.504 x 258.390  117.504 x 258.390  119.232 x 257.040
routed utilization           58.15%             54.55%             54.10%
cells: logic                 40,764             40,734             40,645
cells: clock tree            584                508                534
cells: hold                  10,226             3,198              2,557
cells: other repair          5,000              2,593              2,606
setup func SS, sign-off (ps) +64.4              +33.8              +55.2
hold FF, sign-off (ps)       +9.2               +7.2               +6.3
============================ ================== ================== ==================

The top's hold cells fell from 9,510 (run 006) to 4,451 (007b) by the same
means. Most that remain, at both levels, pad scan paths between flops on
gated and ungated branches of the tree.

Flat timing's own constraints
-----------------------------

Three causes of run 006's flat failures lay in the check: the top's bound on
each slice's ``core_rst_n`` dropped out once the slice pin became
hierarchical, the AXI4 budgets counted from the mean over the top's and the
slices' registers, and in shift the top's 4.0 ns outside delay passed
straight on to the slices' reset and scan ports against a 4.0 ns slice
budget. The bound is restated at the first cells inside each slice, the AXI4
budgets count from the top's own registers, and the interface now splits
the shift cycle of the pass-through ports: 4.0 ns outside the top, 1.2 ns in
the top and 4.8 ns in the slice. The report lists every port that it does
not time with its reason, and fails on an untimed port without one. The
top's side of each slice output was measured over its 560 ps share by the
slice's early view (slice 0's ``out_valid``, 583.5 ps in 007b); the layout
now times that side 100 ps short of the period.

========== ====================== ==================== ==================== ====================
session    run 006                007b                 007e                 007f
========== ====================== ==================== ==================== ====================
func SS    -155.1 / -33.8, 32     +5.4 / +22.1, 1      +2.5 / +24.7, 0      +2.5 / +24.7, 0
func FF    +134.0 / -15.5, 0      +134.6 / -2.7, 0     +135.6 / +6.3, 0     +135.6 / +6.3, 0
shift SS   +1216.5 / -33.8, 162   +1149.2 / +22.1, 0   +1089.2 / +24.7, 0   +1089.2 / +24.7, 0
shift FF   +1594.5 / -15.5, 132   +1562.3 / -2.7, 0    +1533.8 / +6.3, 2    +1533.8 / +6.3, 0
========== ====================== ==================== ==================== ====================

Figures are setup WNS / hold WNS in ps and budget breaches. The 007b and 007e
columns use the slice's 007b sign-off parasitics; the slice did not change
after it.

AXI4 handshakes' reset fall
---------------------------

The AXI4 valid and ready outputs fall through the port reset synchronizer's
asynchronous set, which the timer followed only with
``sta_preset_clear_arcs_enabled``. The top's constraints now set it and bound
``core_rst_n`` to the five outputs at one period at the pin (``reg_ack`` on
``cfg_clk`` alike). On run 006's layout the fall took 573.0 ps at slow and
287.0 ps at fast, 364.5 and 650.5 ps inside the bound. Enabling the variable
opened no other failing path at the top; in a flat session it opens paths
through each slice's synchronizer set, which the restated slice bounds hold.

What was not checked
--------------------

- The dev runs ran only the timing groups of sign-off on the top; the slice's
  layout groups (routing, drc, lvs, ir and the rest) passed on 007b's slice.
  The release run checks everything.
- The memories' early clock is decided on the tree's estimate before repair,
  which read the staging memory's inputs at -24 ps of setup and the routed
  slice at +89 ps, so it was left at the registers' mean.
- The ECO's margins come from one layout (run 006) and were confirmed on the
  dev runs above, not on other placements.
