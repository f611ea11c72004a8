Link clock figures at the fast corner
=====================================

Release 1.0 (run 008) left one own check failing: the link port registers of
slices 0 and 1 were 30.84 and 32.89 ps apart at the fast corner, against
30 ps. This record finds the cause on a rebuild of run 008's layout, fixes it
in the top's clock tree and ECO stage, and judges each change on dev runs:
the top from the floorplan to GDS in a build folder of its own (eight or six
threads), ``signoff run signoff/lzd_top.toml --only
parasitics,corners,slack,clocks,electrical``, and ``make clock-figures
flat-timing`` on those parasitics with the slice's sign-off parasitics of the
rebuild. The slice's layout did not change: its routed DEF in every dev run
equals run 008's byte for byte.

======= ============ ==========================================================
run     commit       change judged
======= ============ ==========================================================
009     c190b0a      rebuild of release 1.0 in this session's build folder
009a    (0f2e98f)    repeaters on the trunk's arms only
009b    (0f2e98f)    and the slice's latency read at the top's slew; a trim
                     cell after the delay cells
009c    0f2e98f      and a 6 ps allowance; the trim cell may replace the last
                     delay cell; the routed trim in the ECO stage
009d    705d448      and slew repair at a 15% margin in the ECO stage
======= ============ ==========================================================

Runs 009a and 009b ran on uncommitted steps towards commit 0f2e98f; their
code differs from it only where the table says.

Cause
-----

Run 009 reproduces run 008 exactly (the same clock figures to 0.01 ps). Its
clock arrivals were read along the slices' trunk with the layout's extraction
(``eco.odb``, both corners) and with sign-off's parasitics in a flat session
(both netlists, each level's ``SS.spef``). At slow, in ps:

=========================================== ========== ========== =========
point                                       layout     sign-off   apart
=========================================== ========== ========== =========
trunk's third buffer, output (the tap)      119.2      129.5      +10.3
trunk's last buffer, output (the centre)    167.0      180.2      +13.2
west branch buffer, input                   194.4      216.7      +22.3
east branch buffer, input                   191.7      210.6      +18.9
slice 0 leaf buffer, output                 272.1      299.3      +27.2
slice 2 leaf buffer, output                 266.6      289.9      +23.3
slice 0's top link registers, mean          503.4      516.9      +13.5
=========================================== ========== ========== =========

Three causes came out:

- The trunk's last buffer drove one 357 um M6 wire to both branch buffers.
  Sign-off read its delay 23 to 33% above the layout's extraction (36.5
  against 27.4 ps to the west branch, 30.4 against 24.7 to the east; 27 to
  36% on the shared 100 um runs before the tap). The comment in
  ``flow/clock_tree.tcl`` rounds this to 30 to 35%. A wire's
  delay also barely changes between the corners, while the register tree
  waits behind delay cells, which scale with the cells. Past the tap the
  slices' side took 17 ps (west) and 13 ps (east) more in sign-off, the top's
  link registers 3 ps more.
- The slice's abstract gave its port registers' latency for a sharp edge at
  the clock pin: 220.55 ps at slow. The same session read 226.43 ps with a
  20 ps ramp at the pin and 232.13 ps with 40 ps; the top's leaf gives about
  18 ps. Sign-off's slice parasitics moved the figure by 1.0 ps only
  (221.58). Flat, from the leaf's output, sign-off read 227.3 ps.
- Together the top's link registers ended 10 to 20 ps early against the
  slices' port registers at fast, the west slices most.

Fixes
-----

- ``flow/clock_tree.tcl``: an arm with a ``BUFx24`` repeater at most every
  60 um (``clock_arm_step``) from the centre to each branch.
- ``flow/abstract.tcl``: the port registers' latency for a sharp edge and for
  a 40 ps ramp; the top's tree reads it at the slew at each slice's pin.
- The register tree's balance ends on a trim cell (``BUFx2`` to ``BUFx6f``,
  ``HB1xp67``, ``HB2xp67``) that replaces or follows the last ``BUFx8``, and
  leaves the top's link registers 6 ps after the slices' port registers
  (``clock_link_allowance``): in 009b sign-off read the slices' side 3 to
  10 ps later than the routed layout, 6 on average.
- ``flow/eco.tcl``: on the routed and extracted top, the master of the
  register tree's last delay cell and of each slice's leaf buffer are chosen
  from lists for the least worst spread of link port registers over the four
  links and both corners, and routed as an edit. In 009d it swapped the four
  leaves from ``BUFx16f`` to ``BUFx6f`` (the smaller cell is faster into the
  slice's pin) and took the flow's worst spread from 24.33 to 22.46 ps.
- 009c failed electrical: a hold cell's 2-pin net had 342 ps of slew at SS in
  sign-off against a limit of 320, where the flow read 296. The ECO stage now
  first repairs slew at a 15% margin (``eco_slew_margin``): 19 cells resized
  and 10 buffers added in 009d.

Results
-------

Link port registers apart, in ps, from ``make clock-figures`` on sign-off's
parasitics, slices 0 to 3:

====== ============================ ============================ ================
run    slow                         fast                         setup / hold
====== ============================ ============================ ================
009    24.72, 26.71, 14.09, 17.64   30.84, 32.89, 22.51, 22.40   +3.2 / +6.2
009a   41.93, 45.26, 35.91, 35.10   36.51, 38.23, 32.10, 31.36   +2.0 / +1.3
009b   19.20, 21.94, 15.73, 24.57   23.91, 24.79, 15.89, 14.39   +3.1 / +4.7
009c   21.23, 24.74, 15.06, 16.44   23.46, 26.16, 18.34, 17.49   +7.3 / +5.7
009d   19.74, 23.86, 15.38, 16.45   22.31, 25.47, 18.58, 17.65   +6.9 / +6.1
====== ============================ ============================ ================

The last column is the top's worst setup (func, SS) and hold from the
sign-off command's slack check, in ps. In 009a the arms alone took the
difference between the fast and the slow corner's offsets from about +10 ps
to about -2 ps, but the balance, still on a sharp edge, left every slice's
side 19 to 30 ps late. Slice 3's spread at slow is set by the top's own
link registers alone, which the register tree spreads over 21.9 ps in 009b
and 16.45 ps in 009d.

The flat timing of 009d passes in all four sessions with no budget breach:
func SS +6.37 / +24.65 ps (setup / hold), func FF +136.52 / +4.32, shift SS
+1257.94 / +24.65, shift FF +1614.71 / +4.32. The AXI4 port registers are
17.10 ps apart at SS and 13.20 at FF, their mean at 534.85 and 341.78 ps; the
top's latency rose from 516 ps, since the slices' path now has more buffers.

What was checked again
----------------------

- The sign-off command's drc on run 009's top (sign-off version 1.6d): rule
  M4.W.3 fails on the same 8,564 markers as in run 008, inside the slices'
  memories, so the ``tool:`` row stays.
- The slice's views are written one corner a session: the fast view's first
  clock-to-output entry of ``out_valid`` is 205.48 ps against 346.7 ps in the
  slow view.

The release run with these fixes is run 010 (``runs/010-release.rst``).
