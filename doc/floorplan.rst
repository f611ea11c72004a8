Floorplan
=========

The floorplan follows the data flow. Compressed data enters at the AXI4 read
port on the south edge of the top, passes through the input buffers in the
centre column and runs along the south strip to the slices. Each slice takes
it in on its own south edge, decodes it next to its staging buffer and
decode tables, copies matches between its two columns of history banks and
returns the output through the same edge. The strip carries the output back
to the output buffers and the AXI4 write port. The register port, the
interrupt, the clocks, the resets and the scan ports enter on the west edge.

The slice ``lzd_slice`` is hardened once and placed four times in a row along
the north edge of the top ``lzd_top``. Both levels are laid out by the scripts
in ``flow/``, one stage each, and every placed database is held to the rules
of this document by ``scripts/check_floorplan.tcl``.

Utilization is the area of standard cells, taps and macros over the core
area, as the placed database counts it. Coordinates are in micrometres from
the lower left corner of a level's core unless a die position is stated.

Slice
-----

Outline
~~~~~~~

The core area follows from the cell count at 54% utilization. The height is
set by the top. The width of the top is that of four slices, two channels,
the centre column and two margins, its height is half of that, and a slice
fills the height above the strip. With a core area *a*, a slice margin of
0.54 um, a top margin of 1.08 um, 12 um channels, a 106.5 um column and a
40 um strip, the slice's core height *h* is the positive root of

.. math::

   h^2 + b h - 2a = 0, \qquad b = 40 + 1.08 - 2 \cdot 0.54 - 12 - 106.5/2 = -25.25\ \mu m

The width is then *a/h*, rounded up so that the die width is a whole number of
1.728 um steps. That step is 32 sites and a whole number of M1, M3, M5 and M7
track pitches, so a mirrored copy keeps its pins on the top's tracks. The
height then takes up what the rounding of the width leaves, to the nearest
row. The flow counts every flop as the scan twin that replaces it, adds the
taps, and allows 5.5% of the cell area for the buffers and larger cells of
timing-driven placement and repair, which the first placement of the
synthesized netlist measured.

===================== ==================================== =================== ===================
quantity              derivation                           plan                synthesized
                                                           (``LIT_STATES`` 4)  (``LIT_STATES`` 6)
===================== ==================================== =================== ===================
standard cells        26,000 at 0.12 um2; the netlist's    3,120 um2           6,790 um2
                      40,850 with scan twins
placement growth      5.5% of the cell area                172 um2             373 um2
macros                33.25 x 46.8 + *n* x 8.36 x 42.0     8,578.5 um2         8,929.6 um2
                      + 4 x 16.72 x 84.0, *n* = 4 or 5
taps                  estimated at three a row             70 um2              83 um2 (56 placed)
core area *a*         the sum / 0.54                       22,110 um2          29,957 um2
core height *h*       root above, then the rounding        223.02 um           257.31 um
core width            *a / h*                              99.144 um           116.424 um
die                   0.54 um margins                      100.224 x 224.10 um 117.504 x 258.39 um
===================== ==================================== =================== ===================

Macros
~~~~~~

The fakeram pins all lie on one edge, on M4, which is the west edge in R0.
Each macro is turned so that this edge faces the logic that uses it, and is
found by its master and instance name.

============================== ===================== ======================== ====== ==========
instance                       role                  lower left corner        orient pins face
============================== ===================== ======================== ====== ==========
``*bank[0]*`` fakeram_256x128  history bank 0        (0, h - 84)              MY     east
``*bank[1]*``                  history bank 1        (w - 16.72, h - 84)      R0     west
``*bank[2]*``                  history bank 2        (0, h - 168)             MY     east
``*bank[3]*``                  history bank 3        (w - 16.72, h - 168)     R0     west
fakeram7_64x256                staging buffer        (0, s)                   MY     east
``*g_decoder[0]*`` 256x32      literal table 0       (33.25 + g, s)           R0     west
``*g_decoder[1]*``             literal table 1       (41.61 + g, s)           MY     east
``*g_decoder[2]*``             literal table 2       (49.97 + 2g, s)          R0     west
``*u_length_decoder*``         length table          (58.33 + 2g, s)          MY     east
``*u_offset_decoder*``         offset table          (66.69 + 3g, s)          R0     west
============================== ===================== ======================== ====== ==========

Here *w* and *h* are the core width and height, *s = h - 214.8* is the height
of the strip of rows below the south macros (42.5 um in the synthesized
slice), and *g = (w - 75.05)/4* is the width of each channel between them
(10.3 um).
Vertical positions are rounded down to
the M4 pitch (0.048 um) from the die origin, which puts the macro pins on
tracks.

The history banks stand in two columns along the west and east edges, with
their pins toward the copy logic in the channel between them (*w* - 33.44
um, 83.0 um in the synthesized slice). An unaligned 16-byte read touches banks *b* and *b* + 1 (mod 4), one
even and one odd, so every read takes one word from each column and the
read multiplexers sit in the middle of the channel.

The band below the columns holds the staging buffer at the west edge and the
five decode tables, two back-to-back pairs and the offset table, with four
channels of equal width between them. The staging buffer and literal table
0 face the first channel (stream fetch and literal decoder 0), literal tables
1 and 2 the second, and the length and offset tables the third. The fourth
reaches the east edge and holds logic only. The strip of rows below them
runs over the whole width and holds the port registers.

Rows end 1.08 um from every macro edge, which is the keep-out around each
macro. Taps (``TAPCELL_ASAP7_75t_R``) stand 25 um apart in a checkerboard;
row pieces in the channels that are too short for the pattern get taps of
their own.

Pins
~~~~

Every signal pin lies on the south edge, on M5, so that each port faces the
top's link registers in the strip below. The pins of each group are spread
evenly over the free M5 tracks of their stretch of the edge, in the order
given, buses from bit 0 up.

==================================== ========================================================
stretch of the south edge            ports, west to east
==================================== ========================================================
west end + 2.0 um to middle - 1.0    ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
                                     ``fetch_*``, ``in_*`` (``in_data`` last)
middle                               ``core_clk``
middle + 1.0 um to east end - 2.0    ``cmd_*``, ``done_*``, ``out_*`` (``out_data`` last),
                                     ``scan_out``
==================================== ========================================================

The input side lies under the staging buffer and the stream fetch. The
output side lies under the decode tables and the mouth of the copy channel.

Power grid
~~~~~~~~~~

===== =============== ========== =========================================
layer use             width (um) pitch of a VDD and VSS pair (um)
===== =============== ========== =========================================
M1    rails           0.018      every row
M2    rails           0.018      every row
M5    straps          0.216      5.4, first pair 1.35 from the core edge
M6    straps, pins    0.288      5.4, first pair 2.7 from the core edge
M5    over each SRAM  0.12       2.16
===== =============== ========== =========================================

The M6 straps are the slice's supply pins, and the top feeds them from
above. No point of a rail lies more than 2.7 um from an M5 strap, and no
point of an M5 strap more than 2.7 um from an M6 pin. Over each fakeram, M5 straps join the macro's M4 supply stripes to
the M6 straps. The slice's share of the static IR drop is 1.0%, from its M6
pins. Sign-off judges it; the flow does not analyse the drop.

Scan
~~~~

After the floorplan every plain flop is replaced by its scan twin of the same
drive and threshold (``DFFHQNx1`` to ``x3`` become ``SDFHx1`` to ``x3``), under
its own name, with ``SE`` on ``scan_en``. Every clock gate takes ``SE`` from
``scan_en``. The reset synchronizer's ``DFFASRHQNx1`` stages have no scan twin
and stay as they are. So does the first stage of every ``lzd_sync``
(``*.stage1[*]``), which must never be in a chain. The flow lists the plain
flops that it keeps in ``build/<level>/scan/plain_flops.txt``.

After global placement the flops are stitched by location into 16 chains on
``scan_in[i]`` and ``scan_out[i]``, all on ``core_clk``. The flops are cut
into 16 vertical stripes of equal count. Each chain runs north through the
west half of its stripe and back south through the east half, so both ends
lie near the south edge. A buffer drives each ``scan_out``. ``SDFH`` has only
``QN``, so each flop passes on the complement of its state: a bit that
crosses *k* flops leaves the chain complemented when *k* is odd. The order
of every chain is written to ``build/<level>/scan/chains.txt``.

Top
---

Outline
~~~~~~~

The four slices, the two channels and the centre column stand side by side
along the north edge, and the die is twice as wide as it is high. With a
slice die of width *W*\ :sub:`s` and height *H*\ :sub:`s`:

===================== ================================================ =========== ============
quantity              derivation                                       plan        synthesized
===================== ================================================ =========== ============
row width             4 *W*\ :sub:`s` + 2 x 12 + 106.5 + 2 x 1.08      533.6 um    602.7 um
die height            half the row width, rounded up to a row          267.03 um   301.59 um
die width             twice the height                                 534.06 um   603.18 um
strip                 die height - 2 x 1.08 - *H*\ :sub:`s`            40.8 um     41.0 um
===================== ================================================ =========== ============

The rounding to a whole row widens the centre column.

Slices and centre column
~~~~~~~~~~~~~~~~~~~~~~~~

============== =============================================== ======
slice          lower left corner (core)                        orient
============== =============================================== ======
``g_slice[0]`` (0, h - *H*\ :sub:`s`)                           R0
``g_slice[1]`` (*W*\ :sub:`s` + 12, h - *H*\ :sub:`s`)          R0
``g_slice[2]`` (w - 2 *W*\ :sub:`s` - 12, h - *H*\ :sub:`s`)    MY
``g_slice[3]`` (w - *W*\ :sub:`s`, h - *H*\ :sub:`s`)           MY
============== =============================================== ======

S2 and S3 are mirrored, so the output side of every slice's south edge
(``cmd_*``, ``done_*``, ``out_*``) turns toward the centre column. One
abstract serves all four copies, mirrored or not, with every pin on the top's
tracks. Every slice's clock pin stays at the middle
of its south edge. The channels between S0 and S1 and between S2 and S3 are
12 um wide and hold no rows (row pieces under 14 um are dropped), so they
carry wires only.

The centre column holds the four ``fakeram7_256x256`` buffers in two stacks,
1.08 um clear of the slices beside it. Input buffer 0 stands above output
buffer 0 on the west side (MY, pins east), and input buffer 1 above output
buffer 1 on the east side (R0, pins west). Buffer 0 of each kind serves
slices 0 and 1, buffer 1 slices 2 and 3. The channel between the stacks
(about 38 um) holds the read and write engines, and below the buffers the
column opens into the strip.

The strip along the south edge holds the AXI4 port registers under the
centre column and the link registers of each slice beneath it. Its west end
holds the register file, the crossings and the ``irq`` flop, next to their
pins.

Pins
~~~~

========================= ===== ===========================================================
stretch (die)             layer ports, in order
========================= ===== ===========================================================
west, 2.0 to 12.0 um      M4    ``core_clk``, ``core_rst_n``, ``irq``, ``cfg_clk``,
                                ``cfg_rst_n``, ``reg_req``, ``reg_we``, ``reg_ack``,
                                ``reg_addr``, ``reg_wdata``, ``reg_rdata``, south to north
west, 13.0 to 39.0 um     M4    ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (88 each)
south, the centre column  M5    AR (``arvalid``, ``arready``, then the fields), R (``rdata``
                                last), AW, W (``wdata`` last), B, west to east
========================= ===== ===========================================================

Every west pin stands beside the south strip. Above it the slice S0 stands
only the 1.08 um core spacing from the die's edge, and the wires of pins
there could not leave them. The 704 AXI4 pins take every third M5 track or
so across the column. The
order for the fabric's port is generated from the placed database by
``flow/axi_pin_order.tcl`` (``make axi_pin_order``) into
``build/lzd_top/axi_pin_order.csv``: position, port, direction, layer and the
pin's centre.

Power grid
~~~~~~~~~~

===== =============== ========== ======================================== ============
layer use             width (um) pitch of a VDD and VSS pair (um)         vias below
===== =============== ========== ======================================== ============
M1    rails           0.018      every row
M2    rails           0.018      every row                                M1
M5    straps          0.12       5.4                                      M2
M6    straps          0.288      10.8                                     M5
M7    straps          0.544      10.8, first pair 5.4 from the core edge  M6, cuts 0.078 apart
M8    straps          1.8        6.0, VDD and VSS 3 apart                 M7
M9    straps, pins    1.8        6.0, VDD and VSS 3 apart                 M8, cuts 0.114 apart
M5    over each SRAM  0.12       2.16                                     M4
===== =============== ========== ======================================== ============

M8 and M9 carry only the grid. The M6 to M7 and M8 to M9 vias use the cut
pitches in the table, because pdngen's default cut arrays break the kit's
via spacing there. M5 and M6 stop at the slices, whose abstract blocks M1 to M6.
A slice joins the grid where the top's M7 straps cross its M6 pins.

The grid is fed from the chip's power bumps, a square array of copper pillar
bumps 80 um apart, VDD and VSS alternating in both directions. The first
bump, a VDD bump, stands half a pitch from the die's lower left corner, so the
top holds eight columns and four rows, 16 bumps of each rail. Each bump's pad
is 40 um wide and lands on the M9 straps of its net below it, and the drop
analysis feeds each of those straps every 4 um under the pad. The M8 and M9
straps are 1.8 um wide, near the kit's limit of 2 um, with a pair every 6 um,
because these layers are thin (about 0.4 ohm a square) and the current spreads
40 um and more from each pad. The flow writes the bumps to ``build/lzd_top/pdn/bumps.csv`` and the
feed points, as sign-off's ``[power]`` sources, to
``build/lzd_top/pdn/bumps.toml``, whose committed copy
``signoff/lzd_top.bumps.toml`` sign-off reads and holds to the
built one. M3 and M4 are blocked for routing below the core's south edge,
where the grid's via stacks to the bottom rails stand. The
top's share of the static IR drop is 2.0%, from these points to every cell
and slice pin.

Scan
~~~~

The top's flops are swapped and stitched as in the slice. Chains 64 to 83
run on ``core_clk`` and chains 84 to 87 on ``cfg_clk``, with no chain crossing
between the clocks. The flops of each clock are cut into horizontal stripes
of equal count, and each chain runs east through the lower half of its stripe
and back west through the upper half, so both ends lie near the west edge.
The slices' chains reach ``scan_in[16s + i]`` and ``scan_out[16s + i]``
directly, as the RTL wires them.

Clock trees
-----------

Both levels build their registers' trees with the tree builder, from LVT
buffers (``BUFx4`` to ``BUFx24``) on M5 and above, with skew held to 25 ps and
the slew at register pins to 60 ps at the slow corner. The memories' and the
slices' clock pins are taken off the clock nets first, because the builder
otherwise puts them on a macro tree of their own, which left the top's
memories up to 150 ps ahead of its registers.

Each memory then joins the register tree at the nearest ungated tree buffer
that reaches it at least 60 ps before the registers' mean arrival, through a
buffer at the memory's pin and as many delay cells (``BUFx8``) behind it as
bring the pin to within 15 ps of that mean, at the slow corner. No memory
shares a clock gate's branch.

At the top the slices hang on a trunk of their own. It runs from the
``core_clk`` pin on the west edge along the middle of the south strip (20 um
above the core's edge) to the centre, with a ``BUFx24`` every 100 um. From the
centre an arm runs to each side, with a ``BUFx24`` repeater at most every
60 um, to a ``BUFx24`` between the two slices' pins, and a ``BUFx16f`` stands
under each slice's pin. Without the repeaters one 357 um M6 wire fed both
sides: sign-off read it 23% (east) to 33% (west) slower than the layout's extraction, and its
delay barely changed from the slow to the fast corner, while the delay cells
that hold the register tree back do.

A slice's port registers see the clock at its pin's arrival plus the latency
that the slice's abstract gives for them. That figure is given for a sharp edge
and for a 40 ps ramp at the pin, and the top reads it at the slew that its
leaf buffer gives (about 0.3 ps of latency for each ps of slew at slow).
Delay cells (``BUFx8``) at the root of the top's register tree hold the top's
registers back until their link registers meet the slices' port registers at
both corners, and the last of them is then swapped for, or followed by, the
cell of a trim list (``BUFx2`` to ``BUFx6f``, ``HB1xp67``, ``HB2xp67``) that
brings the worse corner closest. The balance on the tree's estimate leaves the
top's link registers 1 ps after the slices' port registers
(``clock_link_allowance``). The flow prints each step of this balance in the
tree stage's log.

Once routed, the ECO stage trims this again: it swaps the master of the
register tree's last delay cell (one for all four slices), of each side's
branch buffer (one for the two slices of that side) and of each slice's leaf
buffer, from lists in the top's settings, for the choice whose worst spread of
link port registers over the four links and the two corners is least, and
routes the swapped cells as an edit. A second pass reads the routed result of
the first, since the moves of the three kinds of cell are measured one kind at
a time. The sides need their own trim because the two arms, drawn alike,
route differently: once routed, the east slices' clock pins can come about
10 ps ahead of the west ones (``runs/019-timing-margins.rst``). The trim reads the routed top
as sign-off extracts it (``flow/signoff_extraction.tcl``: the open extractor,
the kit's rules and the kit's via resistances) and keeps no allowance. The
layout tool's own extraction cuts a long wire into pieces of under 50 ohm with
its coupling spread along them, while sign-off's keeps a straight wire as one
resistor with its coupling on the far end, so on release 1.3's top the layout
tool read the slices' side 2.5 to 8 ps earlier against the link registers than
sign-off, and by an amount that moved with the tree. ``eco/lzd_top.eco.txt``
lists each link's spread before and after the trim and at the end of the
stage.

AXI4 input registers
~~~~~~~~~~~~~~~~~~~~

Every AXI4 input has a minimum input delay of 0, counted from the register
nearest the mean clock arrival, and sign-off derates that register's clock
and the capturing register's 5% each way with no common-path credit between
them. On the top's 560 ps of latency at SS (360 ps at FF) that costs about
36 ps of hold at FF and 56 ps of setup at SS on every input. A hold cell adds
about half as much delay at FF as at SS (the ratio *r* is 1.97 to 2.26 for
the kit's delay cells and buffers on these paths), so an end's window is
judged by its room, the setup at SS plus *r* times the hold at FF.

The registers that capture AXI4 inputs are therefore clocked early. After the
tree is built, the tree stage takes each capture register off its leaf, or,
where a clock gate sits above it (the read data bank ``u_r_data``), the gate,
and hangs it on a branch of its own (``core_clk_early_N``): a ``BUFx12f`` at
its loads, fed from an ungated tree buffer that is early enough, with
``BUFx8`` delay cells and one cell of the trim list between them to bring the
branch 20 ps ahead of the registers' mean at SS (``clock_early``). Registers
within one 40 um square share a branch, fed from the nearest such buffer. The
port banks' clock gates, which the ready inputs enable, stay on the mean tree.

A chain of delay cells gains on the tree at FF, where the tree's wires weigh
more than at SS. The read data bank's gate lies so far above its 256
registers that the nearest early buffer can be the tree's root, and a branch
of ten delay cells from there leads the mean by more than sign-off's limit of
5% of the period (46.9 ps) at FF. A gate's branch is therefore fed from the
ungated tree buffer within 60 um (``clock_early_reach``) that is early enough
and needs the fewest delay cells, so that it follows the tree as far as it
can. The tree step and the
ECO stage's routed trim keep every register of a branch within 40 ps
(``clock_early_limit``; 35 ps at the 1.2 GHz grade) of the mean at SS and at
FF, and as close to 20 ps ahead at SS as that allows: once routed, the trim
swaps the branch buffer's master and the last delay cell's on sign-off's
extraction. The area branches keep the nearest tap, which leaves their ready
inputs more hold at FF. After the routed trims of runs 019 to 021, in the flow's
reading, the read data branch's earliest register leads by 24.3 ps at SS and
25.3 ps at FF, the other branches' by 19.5 to 20.7 ps at SS and 13.9 to
16.7 ps at FF.

The budgets' reference register is picked when the SDC is read. The flow
picks it at FF, as sign-off's FF session does, on the wires it has then
(estimated at the tree and global route stages, sign-off's extraction in the
ECO stage). Release 1.4's flow picked it before any wire was read, which read
the AXI4 inputs' hold 7 ps better than sign-off. The register picked at FF
reads setup at SS about 6 ps better than sign-off's own pick. A pick nearest
at both corners was tried (dev run 014e) and read both corners as sign-off
does, but repair on the estimates then left misses that routing did not
close.

The latency itself is set by the slices. At SS the slices' clock pins see
the clock about 325 ps after the ``core_clk`` pin through the trunk and arms,
and their port registers 219 ps after that, and the top's link registers must
meet them. On the late path to the budgets' reference register (run 014) the
trunk to the register tree's tap takes 135 ps, the two root delay cells 47 ps,
the root buffer and four single-fanout repeaters from the tap to the tree's
centre 184 ps, and the branching levels, a clock gate and the leaves 230 ps.
A shallower register tree only adds root delay cells, so no latency was cut.

The ECO stage reads the routed top as sign-off extracts it for its slew
repair, the clock trims, its own steps and every round of hold cells, so its
margins cover only what its later edits and their routing move: 5 ps of hold
at memory inputs and at the AXI4 inputs (2 ps over the ports' aim of 3 ps),
12 ps of setup on the AXI4 inputs' paths (2 ps over their aim of 10 ps), one
cell a path in each round, and a slew margin of 2% (*Design review*, R23).

Before its setup step the stage sets the AXI4 inputs' hold cells
(``flow/port_hold.tcl``). Repair before routing pads an input's path where
setup can pay for it, and that can be at the pin, ahead of logic that
several ends share, such as a port's load enable, which feeds its full and
skid flags and its bank's clock gate: a cell there that the skid flag needs
for hold costs the full flag setup. A hold cell on an
AXI4 input path with less than 12 ps of setup that reaches two or more ends
is therefore taken out, and each end that then misses 5 ps of hold gets a
cell at the first pin of its hold path that reaches only such ends. Those
cells, the hold cells behind them and the ends' registers (``SDFH`` in LVT or
RVT, keeping the paths that they launch) take, one at a time, the masters
that make the lesser of the ends' setup over 12 ps and twice their hold over
5 ps largest (a ps of hold costs a delay cell about 2 ps of setup at SS);
the shared cell or a new one stays out where the ends are served better
without it, and where nothing is gained all goes back. Every AXI4 input end
still under either margin then has the hold cells on its paths and its
register set the same way, with a cell of its own where it is short of hold.
Before routing the paths are judged on estimates, and the same split at the
global-route stage left less room (``runs/021-port-hold.rst``), so the step
runs on the routed top.

After the hold rounds, hold cells on paths from the AXI4 inputs with less
than 12 ps of setup take the faster master that keeps 5 ps of hold, and slew
is repaired once more after the last edit. A hold cell for an end of a path
from a register goes at the end pin where its setup pays for it, since a cell
on one input of the gate before the end delays only the paths through that
input; on a port's path it goes before the pin with the most setup to spare,
the last of several equal ones, so that it delays the fewest other ends.

The slices' views do not carry their port budgets, so the top's repair sees
only the views' own setup at a slice input, and can use delay cells
(``HB1xp67``) as buffers on links into the slices. The ECO stage's setup
step therefore also takes every path into a slice input whose data arrive at
SS within 15 ps of the budget (560 ps; 400 ps for ``out_ready``; 500 and
356 ps at the grade), counted from the slices' port registers' mean clock,
and each cell on it takes the master of its function, drive and flavour that
gives the most setup while the end keeps its hold; a delay cell there may
take a buffer's master. The clock, scan, test and reset inputs have no such
budget.

The 1.2 GHz grade
~~~~~~~~~~~~~~~~~

The grade keeps both outlines, the pins, the top's frame and the spare cells,
and lays both levels out again from synthesis at 833.3 ps. The settings below
were made for the grade and are the settings of both grades: the levels' own
files (``flow/lzd_slice.cfg.tcl``, ``flow/lzd_top.cfg.tcl``) hold them, and
``flow/lzd_top_1200.cfg.tcl`` adds only the budgets of the top's links into
the slices. Synthesis at the grade's period closes the slice with the locked
RTL, so no register is copied and the chains keep their lengths.

Both levels build their trees for their sinks alone. In run 016, built with a look at the
data paths, the slice's tree came 58 ps later at its registers (308 to 325 ps
against 243 to 261 ps at SS) for about 5 ps of setup before routing, and the
slices' latency is what the top's link registers, and with them the whole
register tree, wait for. The slice's port registers then saw the clock 196 ps
after its pin at SS and 124 ps at FF (release 1.5: 219 and 139 ps). At the top
the data-path tree had 511 buffers and 21.7 ps of skew against 732 and
10.5 ps, and left the two east slices' link registers 37 to 42 ps apart at
SS. The plain tree keeps them within 30 ps.

The top's register tree is not made shorter. Taking out the single-fanout
repeaters between its root and its first branching buffer (dev runs 016c and
016d) left the tree 110 ps ahead of the slices' port registers, and the balance
put five delay cells back at its root; their delay scales from SS to FF as
cells do while the slices' side has more wire, and the links of the east
slices lay 38 ps apart at SS. Longer runs of the slices' trunk (stages of 160
and 180 um in place of 100 and 60 um) brought the slices' pins only 17 ps
earlier in the estimate, with input slews of 76 to 125 ps at the buffers.

The port budgets' reference register is picked at FF as before, and the setup
side's delays move by the difference in late clock arrival at SS between the
register that SS picks and that one (``port_setup_reference_corner``), so
setup counts from the register that sign-off's SS session picks. This takes
out the 6 ps by which release 1.5's flow read setup at SS better than
sign-off; no margin is kept for it.

The repairs keep the clock gates out of the kit's ``ICG*DC`` masters, whose
enable needs 110 ps of setup at SS against 49 ps of ``ICGx5``. In the ECO
stage every cell of a path with less than 10 ps of setup takes the master of
its function, drive and flavour (LVT or SLVT) that gives the path's end the
most setup, keeping the end's hold and, for SLVT, 11 ps of hold through the
cell at FF. The final stage takes every SLVT cell with less than 11 ps of
hold at FF back to LVT where setup allows, so SLVT stays off hold-critical
paths (``make vt-report`` holds it to 10 ps on sign-off's extraction).

The global-route stage reads the kit's extraction rules, so hold repair pads
the links and the memories' inputs for the clock that routing gives and not
for the estimate's (*Design review*, V3).

Spare cells
-----------

Both levels carry spare cells, so that a fix found after the base layers are
made costs metal masks only. They come in groups, each of 19 cells and the tie
cell that holds their inputs:

========== ==================== ===== =================================================
kind       cell                 count use
========== ==================== ===== =================================================
flop       ``SDFHx1``           2     the scan twin of the flow's flops
nand       ``NAND2xp5``         3
nor        ``NOR2xp33``         3
inv        ``INVx1``            3
mux        ``AOI22xp5``         1     a two-input mux with one of the inverters, since
                                      the kit has no mux cell
xor        ``XOR2xp5``          1
aoi        ``AOI21xp5``         1
oai        ``OAI21xp5``         1
buf        ``BUFx2``            2     hold repair by a later change
delay      ``HB1xp67``          2     hold repair by a later change
tie        ``TIELOx1``          1     every logic input and the flops' ``D``
========== ==================== ===== =================================================

All cells are RVT. A group is named ``spare_gNN`` and its cells
``spare_gNN_<kind><index>``, on the tie net ``spare_gNN_tie_net``. The stage
``flow/spares.tcl`` places the groups after global placement, half on each of
two rows, and the scan stitch and detailed placement that follow treat them as
any other cell.

- Groups stand on a grid (the settings' ``spare_pitch``) and at the cells of
  the control logic (``spare_near``): the table builder and the token
  sequencer of the slice, and the register file, the interrupt register and
  the AXI4 engines of the top.
- A group keeps 2 um from every macro and needs rows that run at least 20 um
  past it on both sides, which keeps it out of the channels between macros.
- A group's flops take the clock of the nearest flop, on the port's ungated
  net, so the tree builder puts them on the ungated tree. ``SE`` is on
  ``scan_en`` and the stitch puts them on a chain of their clock. The kit's
  scan twins have no reset pin.
- The logic cells and the tie cells are ``dont_touch``, and the flops are left
  free for the tree builder, which the flag would stop. Repair may resize a
  spare flop to another ``SDFH`` drive.

A new crossing between the clocks needs a synchronizer's first stage off the
chains (``scan_exclude``), which no spare flop is, so a fix that adds a
crossing is a change of the base.

================ ======= ====== ============== ==================== ====================
level            groups  cells  flops (clock)  share of the placed  share of the cell
                                               cells                area
================ ======= ====== ============== ==================== ====================
lzd_slice        23      437    46 (core)      0.95%                0.59%
lzd_top          19      361    38 (34 core,   0.97%                0.54%
                                4 cfg)
================ ======= ====== ============== ==================== ====================

Ties are counted apart, 23 and 19. The slice's 16 chains then hold 597 or
598 flops against the limit of 600. ``make spare-check-<level>`` lists every
spare by group, kind, master and place, with its chain, and fails on a spare
that is unplaced, not tied, read by anything but its chain, clocked behind a
clock gate or missing from its group. The figures come from run 013, and run
014 gave the same.

Layers
------

=========== =============== ============ =================== ====================
level       signal routing  clock nets   supply pins         supply grid
=========== =============== ============ =================== ====================
lzd_slice   M2 to M6        M4 to M6     M6                  M1 to M6
lzd_top     M2 to M7        M4 to M7     M9                  M1 to M9
=========== =============== ============ =================== ====================

Signal pins stand on M5 (south edges) and M4 (the top's west edge).

Flow
----

Each stage reads the database of the one before and writes its own. The
stages up to placement read the slow-corner views, and those from the clock
tree on read the slow and fast corners together. A stage is redone when the
content of a script or setting it reads changes, not its date. The same
inputs gave the same slice at four and at eight threads.

============ ========================= ============================== ====================================
stage        script                    writes (``build/<level>/``)    work
============ ========================= ============================== ====================================
floorplan    ``flow/floorplan.tcl``    ``floorplan.odb``              netlist, SDC, outline, rows, tracks
scan swap    ``flow/scan_swap.tcl``    ``scan_swap.odb``              scan twins, test enables
macros       ``flow/macros.tcl``       ``macros.odb``                 macros by query, rows, taps
power grid   ``flow/pdn.tcl``          ``pdn.odb``                    grid, bumps (top)
pins         ``flow/pins.tcl``         ``pins.odb``                   ordered pins on their edges
placement    ``flow/place.tcl``        ``global_place.odb``           timing-driven global placement
spares       ``flow/spares.tcl``       ``spares.odb``                 spare groups, placed and tied
scan stitch  ``flow/scan_stitch.tcl``  ``scan_stitch.odb``            chains by location
legalizing   ``flow/detail_place.tcl`` ``place/<level>.odb``          electrical repair, detailed
                                       and ``.def``, ``.v``, reports  placement, reports
picture      ``flow/picture.tcl``      ``place/<level>.png``          OpenROAD, from the DEF
clock tree   ``flow/cts.tcl``,         ``cts.odb``                    trees, memories and slices on them,
             ``flow/clock_tree.tcl``                                  setup and hold repair
global route ``flow/global_route.tcl`` ``global_route.odb``           routes, repair on routed estimates
detail route ``flow/detail_route.tcl`` ``route.odb``                  routing, fill, repair on extracted
                                                                      wires, the router's check
ECO          ``flow/eco.tcl``,         ``eco.odb``, ``eco/``          the slices' clock trim; the AXI4
             ``flow/port_hold.tcl``                                   inputs' hold cells; then a
                                                                      delay cell before each end that
                                                                      still misses hold, where its setup
                                                                      slack pays for it; placed, routed
                                                                      and checked as an edit
final        ``flow/final.tcl``        ``final/<level>.odb``,         hand-off files; the top's GDS
                                       ``.def``, ``.v``, ``.sdc``,    takes the slice's from
                                       ``.gds``, ``.spef``            ``flow/block_gds.py`` (kit cells
                                                                      left to the kit, vias renamed)
views        ``flow/abstract.tcl``     ``abstract/<level>.lef``,      one corner a session, from the SDC
                                       ``<level>_<corner>.lib``       without its driving cells, plain
                                                                      timing
============ ========================= ============================== ====================================

The make targets are ``place-<level>``, ``global_place-<level>``,
``picture-<level>``, ``check_floorplan-<level>``, ``layout-<level>`` (all of
these), ``cts-<level>``, ``global_route-<level>``, ``route-<level>``,
``final-<level>`` (with the routed picture ``final/<level>.png``),
``abstract-<level>``, ``axi_pin_order`` and ``views`` (every hand-off file
in ``build/views``). The top needs the slice's abstract and its three timing
views (slow, typical, fast). These are written from the routed slice with its
extracted parasitics, each corner in a session of its own so that no view
takes another corner's delays, from a copy of the SDC without
``set_driving_cell``, which the view would otherwise count into every arc,
and with plain timing, without the flow's margins.

A metal-only change runs on a routed top (``make metal-eco``, rules in
``eco/metal_eco.mk``, which the build does not include; they run at commit
9fb74c2, on release 1.5's base). ``eco/irq_edit.py`` derives the
edit from the base's netlist; ``flow/metal_eco_edit.tcl`` applies it and
writes the DEF with the change's nets unrouted; ``flow/metal_eco_route.tcl``
holds every other net as special wiring in a session from that DEF and routes
the change's nets (M2 to M6, ``METAL_ECO_LAYERS``); ``flow/metal_eco_splice.py``
puts their wiring into the patched DEF; ``flow/metal_eco_final.tcl`` writes
the database, netlist, GDS and parasitics and runs the router's check and a
check for opens; ``flow/metal_eco_check.py`` compares the result with the
base. Special wiring carries no non-default rule, and the router's check was
seen to pass a change wire 24 nm from a clock wire whose rule asks 48 nm. The
scratch session therefore widens the held wires of every ruled net by the
rule's extra spacing from M3 up, counts only the router's violations that
involve the change's nets, and ``metal_eco_check.py`` measures the change's
wiring against every ruled net's wiring at the rule's spacing from the base
DEF. The outputs are in ``build/lzd_top/metal_eco/``, linked as
``build/metal_eco/lzd_top/final/``, where the own checks and the hand-off of
the edited top ran.

Checks
------

``scripts/check_floorplan.tcl`` runs in OpenROAD on the placed DEF and the
level's settings, and fails on any of these:

=================== ================================================================
check               rule
=================== ================================================================
placed              every instance is placed
utilization         the slice within 1.0 point of 54%
macros_legal        every macro inside the die, none overlapping another
keep_outs           no cell within 1.08 um of a macro
macro_pins_facing   the 5 um band in front of each macro's pin edge lies in the core,
                    clear of other macros, over rows
pin_sides           slice: every signal pin on the south edge; top: ``m_axi_*`` on the
                    south edge, ``reg_*``, ``irq``, clocks, resets, ``scan_*`` and
                    ``test_mode`` on the west edge, and no other port
pin_layers          no signal pin above M6 (slice) or M7 (top)
clock_pin           the slice's ``core_clk`` within 1 um of the middle of its south edge
channels            four slices, the channels between S0 and S1 and between S2 and S3
                    at most 12 um
slices_north        every slice within 0.1 um of the core's north edge
plain_channels      no cell in those channels
scan_chains         each chain, traced through the netlist from ``scan_in`` to
                    ``scan_out``, holds at most 600 flops, all on the clock that the
                    settings give it, and none a synchronizer's first stage (by name,
                    or because its ``D`` comes from a flop on another clock)
scan_coverage       every scan flop on exactly one chain; every plain flop a
                    synchronizer stage
scan_enable         every scan flop and clock gate behind ``scan_en``
signal_layers       the flow's signal and clock layers end at M6 (slice) or M7 (top)
supply_layers       the grid ends at M6 with pins on M6 (slice), or ends at M9 with
                    pins on M9 (top)
power_only_layers   M8 and M9 hold the grid and no signal (top)
abstract_layers     the slice's abstract has supply pins on M6 only and no shape
                    above M6 (top)
=================== ================================================================

Placed results
--------------

The figures below come from ``make layout early`` at commit 5998ea4, run with
four threads in a build folder of its own, on the netlists of ``make
synth-slice`` (40,850 cells, 9,511 flops, ``LIT_STATES`` 6) and ``make
synth-top`` (27,539 cells, 11,608 flops). Timing is at the slow corner in the
layout mode of the SDC (``func`` with ``scan_en`` free), with ideal clocks and
placement parasitics, before the clock tree and any timing repair. The layout
pictures are ``build/<level>/place/<level>.png``.

=============================== ======================== =============================
figure                          lzd_slice                lzd_top
=============================== ======================== =============================
die                             117.504 x 258.390 um     603.180 x 301.590 um
placed instances                44,971                   37,521
utilization (check)             53.32%                   77.19% (slices as macros)
channels between slices                                  12.000 and 11.904 um
centre column                                            107.016 um
scan chains, longest            16, 595 flops            24, 517 flops
setup WNS, TNS                  +7.06 ps, 0 ns           +23.08 ps, 0 ns
=============================== ======================== =============================

``scripts/check_floorplan.tcl`` passes every rule on both levels. The slice's
chains hold 594 or 595 flops, so a few more flops will need more than 16
chains.

Both levels meet setup at placement. Before the top's constraints bounded the
raw reset's asynchronous paths by one period to the AXI4 handshake pins and
two periods to the registers that it holds, and before the core scan ports got
two periods outside shift, the top's worst paths crossed the die at up to
-846.8 ps (the record of the top's placement in ``runs/`` gives the paths).
