# Chartreuse-LZD

Chartreuse-LZD is the LZ texture decompressor of a game console SoC's I/O
complex. Software queues one descriptor per 64 KB chunk on a register port; a
256-bit AXI4 read master fetches the chunk's literal, length and offset
streams; one of four identical slices decodes it (tANS literal decoders,
canonical Huffman length and offset decoders, a 16-byte-per-cycle match copy
over a 16 KB history); and a 256-bit AXI4 write master stores the output. The
block is built in ASAP7 for 1.0667 GHz at the slow corner, as two levels: the
top `lzd_top` and the slice `lzd_slice`, hardened once and placed four times.
`LIT_STATES` is 6, so each slice has three literal decoders.

![The routed top: four slices along the north edge, the buffers and memories in the centre column, the strip along the south edge](doc/images/lzd_top.png)

**Release 1.6 is commit 6c2c8b1** (`doc/release.rst`): the 1.2 GHz grade of both
levels, `core_clk` at 833.3 ps with AXI4 budgets of 541.7 ps, laid out again
from synthesis in release 1.5's outlines and frame from the fixed copy of the
RTL, in its own build folder (`make signoff-1200`, configurations
`signoff/lzd_slice_1200.toml` and `signoff/lzd_top_1200.toml`, record
`runs/016-grade-1200.rst`, baseline `runs/015-grade-baseline.rst`). The
grade's slice is signed off, `SIGNOFF PASS` also under `--release`; its top
is `SIGNOFF OPEN` on the DRC `tool:` row alone, restated under
`lzd_top_1200`. Every own check passes on the grade but the threshold flavour
report (`make vt-report`), which finds one SLVT cell at +7.37 ps of hold at FF
against its 10 ps rule and cannot read sign-off's activity for its power part;
both stand in `signoff/pending`. Release 1.5 below stays the 1.0667 GHz design, and `make
signoff` rebuilds it at the head with both DEFs byte for byte release 1.5's.

![The grade's routed top](doc/images/lzd_top_1200.png)

The grade's figures come from run 016, `make signoff-1200 THREADS=8
RECORD=1` in a clean clone of commit 3c4df70; release 1.5's from run 014.

| target | specification | grade, run 016 | release 1.5, run 014 | state |
|---|---|---|---|---|
| `core_clk`, AXI4 budgets | 833.3 ps, 541.7 ps | 833.3 ps, 541.7 ps | 937.5 ps, 610 ps | met |
| slice sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 passed; `--release` `SIGNOFF PASS`, 29 passed | `SIGNOFF PASS`, 28; `--release` PASS, 29 | met |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN` (`lzd_top_1200`), 30 passed, drc (`tool:`) open, 8,553 markers of M4.W.3 | `SIGNOFF OPEN`, 30 passed, drc (`tool:`) | open (tool) |
| slice setup / hold, func | 0 | SS +37.9 / +25.6, TT +141.0 / +14.1, FF +181.4 / +6.8 ps | SS +57.7 / +27.4, TT +174.6 / +15.2, FF +218.4 / +8.0 | met |
| top setup / hold, func | 0 | SS +2.8 / +16.5, TT +72.2 / +8.2, FF +108.4 / +0.7 ps | SS +13.4 / +23.7, TT +98.5 / +13.8, FF +140.0 / +4.5 | met |
| top setup, shift SS | 0 | sign-off's `setup_slack_shift_SS_ns` +1261.5 ps | +1328.3 ps | met |
| flat timing, four sessions | closes on the frozen budgets | func SS +2.20 / +16.52, func FF +108.43 / +0.79, shift SS +1225.15 / +16.52, shift FF +1600.25 / +0.79 ps; no budget breach (widest: `in_data` 447.2 of 500 ps) | func SS +11.37 / +23.65, FF +139.64 / +3.14 | met |
| AXI4 inputs, every end | sign-off's 0; the aim +10 ps setup at SS, +3 ps hold at FF and TT | least setup +2.8 ps, least hold +0.7 ps at FF, +11.6 at TT; room of ready into flops, gate enables and read id from -6.4, +3.7 and +8.7 ps (baseline) to +14.1, +66.2 and +33.6 ps; aim missed at 17 of 278 ends | least setup +13.4, hold +4.5, room +29.5 | 0 met, aim open |
| link port registers | within 27 ps at SS and FF | SS 16.8 to 23.9 ps, FF 16.8 to 23.7 ps | SS 15.7 to 22.8, FF 19.0 to 24.0 | met |
| AXI4 port registers | within 30 ps of their mean | at most 16.8 ps at SS, 11.4 at FF | 24.3, 19.4 | met |
| clock latency, top registers' mean | none set | 525.4 ps at SS, 338.4 at FF | 556.0, 356.2 | reported |
| static IR drop, each level | at most 0.5% (slice), 2.5% (top) | slice 0.33% (2.28 mV), top 2.11% (14.8 mV, VSS) | 1.0% / 2.0%: 0.28%, 1.87% | met |
| IR drop summed | at most 3% | worst 2.40% (VSS at slice 0) | 2.15% | met |
| slice utilization, routed | 54%, at most 55% | 54.73% (cell area 7,566.5 um2, +192 of the 272 um2 left) | 54.10% | met |
| SLVT share of cells | at most 28%, none on hold-critical paths | slice 0.57% (272 cells), top 1.45% (530); one top SLVT cell holds +7.37 ps at FF against the own rule of 10 ps (`make vt-report`) | slice 0.38%, top 0.04% | share met, hold rule missed at 1 cell |
| power, workload at TT | none set | slice 61.4 mW, top 293.3 mW with its four slices (leakage 0.56 mW of the top's own cells) | 54.6, 260.5 mW | reported |
| top cells | none set | 27,290 synthesized; 36,527 placed: 26,892 logic, 917 clock tree, 1,254 hold (memory inputs 698, AXI4 460, scan hops 92, links 0), 7,084 other repair, 380 spare | 37,148 placed, 2,491 hold, 6,628 other repair | reported |
| scan chains | at most about 600 flops | slice longest 598, top 24 chains, longest 519; shift simulation through all 88 chains, 49,838 flops, passes | 598, top 519 | met |
| slice and top die area | 32,600 and 196,000 um2 | release 1.5's outlines, 30,647 and 185,843 um2 | the same | met |

**Release 1.5 is commit bed87c8** (`doc/release.rst`): room at every AXI4
input, a new base of the top, and the interrupt fix made again on it as a
metal-only change (`runs/014-axi-input-room.rst`). The registers that
capture AXI4 inputs run on early clock branches, the flow picks the port
budgets' reference register on the wires, as sign-off's fast session does,
and its ECO stage reads the routed top as sign-off extracts it, so every AXI4
input end now has at least
+13.4 ps of setup at SS and +4.5 ps of hold at FF (release 1.4: -11.2 ps of
hold at `port_full`). The slice is release 1.4's, byte for byte; the top
keeps its frame and function (`rtl/` with `eco/rtl.patch`, and
`eco/irq_rtl.patch` for the edited top). The edited top is the one that the
hand-off package holds. Release 1.4 was commit e6d0de1, release 1.3 commit
3ea5471, release 1.2 commit 59ac081, release 1.1 commit 8cb286e and release
1.0 commit c1c8e7d; each rebuilds from its own commit.

The slice is signed off: `SIGNOFF PASS`, also under `--release`. The tops
are not: the base (`signoff/lzd_top_r15.toml`) and the edited top
(`signoff/lzd_top_r15_eco.toml`) are `SIGNOFF OPEN` with one item open, the
top's DRC rule M4.W.3 on the via pads of the memories inside the slices,
which the sign-off command takes as bare pins at the top. It stands in
`signoff/pending` as a `tool:` row, and `make block-drc` holds all 8,306
markers of each top to the slices' 40 memories. Every other sign-off check of
both tops and every own check passes, flat timing in all four sessions
included.

Each figure below comes from run 014, `make signoff THREADS=8 RECORD=1` in a
clean clone of commit 17fb6a9 (record `runs/014-axi-input-room.rst`, report
excerpts in `runs/excerpts/`, cell classes in `runs/cell_classes/`), unless
the row says otherwise. Top figures are the edited top's where they differ
from the base's.

| target | specification | measured, run 014 | state |
|---|---|---|---|
| output bytes per cycle, four slices, texture workload | at least 12.0 | 15.19 (sign-off bench, both levels) | met |
| slice sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks passed; `--release` `SIGNOFF PASS`, 29 passed | met |
| base top sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN` (`lzd_top_r15`), 30 passed, drc (`tool:`) open; `--release` `SIGNOFF FAIL` on drc alone, 31 passed (record included) | open (tool) |
| edited top sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN` (`lzd_top_r15_eco`), 30 passed, drc (`tool:`) open; `--release` `SIGNOFF FAIL` on drc alone, 31 passed (record included) | open (tool) |
| AXI4 inputs, every end | the aim: +10 ps of setup at SS and +3 ps of hold at FF | least setup +13.4 ps (`m_axi_awready` into `skid_full`), least hold +4.5 ps, least room +29.5 ps (release 1.4: -11.2 ps of hold, room +0.4), `make axi-room` | met |
| spare cells, each level | about 1% of placed cells, at most 1.5% of cell area | slice 437 in 23 groups (0.95%, 0.59% of the area, 46 flops), top 361 in 19 groups (0.97%, 0.54%, 38 flops) | met |
| metal-only change | spares only; no cell added, moved or resized; nets rerouted at most the change's own | 4 spares of one group, 0 cells added, moved, resized or removed, 11 nets rerouted (bound 11), V6 to M9 and the base layers, clock tree and frame unchanged (`frozen`), the clock rule's spacing kept | met |
| `irq` across a CTRL write that swaps the enables | never falls while a term holds | the bench's swap in both directions over 16 phases passes on the fixed RTL; `make irq-structure`: every `cfg_clk` register reaches `irq` through `u_sync_error_pending.stage1` alone | met |
| equivalence of the edited top with the fixed RTL's synthesis | proved | `equiv` passes | met |
| flow's and sign-off's link readings, base | within 2 ps both ways at SS and FF | sign-off -0.00 to +0.08 ps later (`make flow-correlation`, which now fails beyond 2 ps) | met |
| link port registers, top and slice, every placement | within 30 ps at SS and FF; 27 on the base | SS 15.7 to 22.8 ps; FF 19.0 to 24.0 ps | met |
| AXI4 port registers | within 30 ps of their mean | at most 24.3 ps from their mean at SS, 19.4 at FF; sign-off's port item 26.9 ps against 46.9 | met |
| slice setup, func SS | 0 | +57.7 ps (TT +174.6, FF +218.4); `setup_slack_shift_SS_ns` +383.7 | met |
| slice hold | 0 | +8.0 ps at FF (SS +27.4, TT +15.2), func and shift | met |
| top setup, func SS | 0 | +13.4 ps (release 1.4 +12.9, 1.3 +1.7); TT +98.5, FF +140.0 | met |
| top setup, shift SS | 0 | sign-off's figure `setup_slack_shift_SS_ns` +1328.3 ps (release 1.4 +1319.6) | met |
| top hold | 0 | +4.5 ps at FF, +13.8 at TT, +23.7 at SS, func and shift (release 1.4 -11.2 at FF) | met |
| flat timing, top and four slices | closes on the frozen budgets | func SS +11.37 / +23.65 ps (setup / hold), func FF +139.64 / +3.14, shift SS +1290.07 / +23.65, shift FF +1635.98 / +3.14; no budget breach | met |
| DRC | no class beyond a stock block's | slice 0; tops 8,306 of M4.W.3, all within the slices' memories | slice met, tops open (tool) |
| LVS, router markers, routing overflow | 0 | 0 at both levels and on the edited top | met |
| static IR drop, each level | at most 1% (slice), 2% (top) | slice 0.28% (1.94 mV), top 1.87% (13.1 mV) | met |
| IR drop summed over the levels | at most 3% | worst 2.15% (VSS at slice 0) | met |
| slice die area | at most 32,600 um2 | 30,647 um2 (119.232 x 257.040 um) | met |
| top die area | at most 196,000 um2 | 185,843 um2 (609.660 x 304.830 um), twice as wide as high | met |
| slice utilization, routed | 54%, at most 55% | 54.10% | met |
| channels between slices | at most 12 um | 12.000 and 11.904 um | met |
| SLVT share of cells | at most 28% | slice 0.38%, top 0.04% | met |
| scan chains | at most about 600 flops | longest 598 (slice), top's longest 519; shift simulation through all 88 chains of each top, 49,839 flops, passes | met |
| four-state reset check | no control output unknown | passes on the patched RTL (base) and the fixed RTL (edited top) | met |
| coverage, all runs | 90% of lines and branches | slice 98.92% / 98.30%, top 99.18% / 98.52% (fixed RTL) | met |
| mutants | 26 of 30, 14 of 20 control | slice 27 / 20, top 30 / 15 (fixed RTL) | met |
| slice cells | 26,000 estimated | 40,228 synthesized; 46,166 placed, 437 spares and 23 ties among them | over the estimate |
| top cells | 15,000 estimated | 27,136 synthesized (base), 27,168 (fixed RTL); 37,148 placed: 26,737 logic, 912 clock tree, 2,491 hold, 6,628 other repair, 380 spare (release 1.4: 37,122, 2,458 hold) | over the estimate |
| SRAMs | 40 planned at `LIT_STATES` 4 | 44 (10 per slice, 4 in the top) | follows `LIT_STATES` 6 |
| power, workload at TT | none set | slice 54.6 mW, top 260.5 mW with its four slices | reported |

Closed in release 1.5: hold at the AXI4 inputs, with room at every end; the
flow's reading of them (the reference register was picked before any wire was
read, and the layout tool's extraction read 3.5 ps better than sign-off's);
flat timing at FF; `make flow-correlation`, which now fails on a
disagreement; the slew margin, now 2% from the measured residue with a repair
after the last edit; and the metal-only change, whose router check was seen
to miss the clock rule's spacing (8 places on release 1.4's edited top) and
which now keeps it and checks it. Open, in `signoff/pending`: the tops' DRC
rule M4.W.3 (`tool:`). Also open: the top's hold cells on memory inputs and
links (1,026 and 520), whose cause is the global routes' estimate without the
kit's extraction rules; loading the rules cut them but took three of slice 0's
`in_data` bits past the slice's budget in flat timing, so the estimate stays
(*Design review*, R22); no latency was cut, since the slices' side sets it;
the memory taps (*Design review*, A2); release 1.1's eight mutant survivors
argued to have no effect at the ports; and a lone core reset of exactly 32
ns, which the bench draws and does not force (*Design review*, A1).

## The project's own checks

They run on the routed base top after its sign-off run in `make signoff`
(`make own-checks` and the targets after it), and again on the edited top in
`build/metal_eco` (`make metal-checks`), each with a self-test that must fail
on a bad input (`make scripts-selftest`):

| check | make target | what it does | run 014 |
|---|---|---|---|
| scan shift | `scan-shift-top` | shifts every chain of the routed top, the slices' chains in it, on the kit's cell models | pass on both tops, 88 chains, 49,839 flops |
| reset four-state | `reset-xcheck` | a short four-state simulation: no control output unknown after reset | pass, on the patched and the fixed RTL |
| flat timing | `flat-timing` | both levels' routed netlists and sign-off parasitics as one design, each mode and corner, against the slice's budgets, with every untimed port and its reason (`scripts/flat_timing/README.rst`) | pass on both tops in all four sessions, no budget breach |
| clock figures | `clock-figures` | clock arrival at the link and AXI4 port registers across the levels | pass, links at most 23.99 ps apart (slice 1, FF) |
| IR sum | `ir-sum` | the top's drop at each slice's pins plus the slice's own, per rail | pass, 2.15% |
| final checks | `final-checks` | SLVT share, slice utilization, channels and placed cells by class on the routed DEFs | pass |
| DRC inside the slices | `block-drc` | holds the top's failing DRC markers to the slices' memories (stands in for the top's DRC there) | pass, 8,306 of 8,306 on both tops |
| floorplan | `build/lzd_top/place/check.done` | the floorplan check on the placed top: outline, pins, blocks, chains, scan coverage and scan enable | pass |
| chains on the routed top | `final-floorplan-check` | the floorplan check's chain, scan coverage and scan enable items on the routed top's DEF | pass on both tops, 24 chains, longest 519 |
| spare cells | `spare-checks`, `metal-spare-check` | lists every spare by group, kind and place, and fails on one unplaced, not tied, read off its chain or clocked behind a gate (`scripts/spare_check/README.rst`) | pass at both levels, and on the edited top with its 4 used spares |
| interrupt structure | `irq-structure` | every path from a `cfg_clk` register into `irq` passes one synchronizer (`scripts/irq_structure/README.rst`) | pass on the edited top; fails on the base top, as its self-test wants |
| metal-only change | `metal-eco` | the edited top against the base: only the change's nets differ, cells and other sections equal, router clean on the change's nets, no open, and the change's wiring at the clock rule's spacing from every ruled net | pass, 11 nets |
| cell classes | `cell-classes` | the top's placed cells by class at every stage (`scripts/cell_classes/README.rst`); a count | `runs/cell_classes/release-1.5.txt` |
| AXI4 input room | `axi-room` | every AXI4 input end timed as sign-off times it, by class: setup at SS, hold at FF and TT, hold cells, room, the figures at 610 ps and capture clock, and every AXI4 output (`scripts/axi_room/README.rst`); a table | run in the release clone after `make signoff`: least setup +13.4 ps, least hold +4.5 ps |
| threshold flavours | `vt-report` | cells, area and power at TT by flavour with leakage, the SLVT share against 28%, and every SLVT cell's hold at FF, failing under 10 ps (`scripts/vt_report/README.rst`) | run 016 (grade): fails: one SLVT cell under 10 ps of hold (input268, +7.37 ps), and its power part cannot read sign-off's activity; SLVT share slice 0.57%, top 1.45% |
| flow correlation | `flow-correlation` | times a routed top in the flow's session and as sign-off does, per path class, and the link clock and slew against the flow's margins; fails when the link readings differ by more than 2 ps | run in the release clone after `make signoff`: links agree within 0.08 ps |

## Hand-off

`make handoff-metal`, after `make signoff`, packages the release for chip
integration into `build/metal_eco/handoff/`: the edited top's GDS with each slice drawn once,
both levels' LEF, Liberty at SS, TT and FF, scan-inserted netlists and
sign-off parasitics, self-contained constraints per mode, the slice's
budgets, the clock figures, the AXI4 pin order, the scan chains, the spare
lists of both levels, the flat timing and IR reports, the metal-only change's
report, and a manifest with checksums. `make handoff` packages the base the
same way. `make handoff-check`
fails on a package that lacks a file, and `make handoff-selftest` shows it.
The integration notes are `doc/integration.rst`; the release note is
`doc/release.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (reStructuredText): plan, compressed format, interface, floorplan, workload, design review; integration notes and release note; large layout pictures in `doc/images/` |
| `model/` | Python reference model (encoder, decoder, workload, rate estimate) and the case generator |
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `slice/`, `top/` |
| `tb/` | top-level testbench, macro and cell models, unit testbenches (`tb/unit/`) |
| `tests/` | model tests and the generated cases (`tests/cases/`) |
| `constraints/` | SDC per level, with the mode taken from `LZD_MODE` |
| `flow/` | layout scripts, one per stage through the ECO stage and the GDS, the spare cells, the metal-only change, and their make rules |
| `eco/` | release 1.2's RTL and testbench patches, the interrupt fix's second pair, the make rules and design file of their patched copies, the fix's derivation as spare connections (`irq_edit.py`) and the make rules of the metal-only change |
| `scripts/` | the project's own checks, the hand-off package (`scripts/handoff/`) and the report excerpt generator |
| `signoff/` | sign-off configurations, the locked limits, release 1.2's frame of the top (`lzd_top_frame.def`, written by `scripts/frame_def.py`) and `signoff/pending` |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` at both levels signs the design off. Where the command cannot
serve the design, the item stands in `signoff/pending` with a reason that
starts with 'tool:', and an own check stands in: the top's DRC inside the
slices (`make block-drc`). The tools that synthesize, place and route,
simulate and prove equivalence, with their versions and the step each runs,
are listed in `tools/README.rst`. OpenROAD, KLayout, ImageMagick (the
README's picture, `make readme-picture`), Verilator and Python 3 with NumPy
and pytest are also used.

## Test command

    .ci/run

It installs what it needs, then runs `make ci`, three steps at a time with
the mutant check on most of the cores: the lock comparison, the design, bench
and coverage checks of both levels (the top's on the patched copy) and of the
fixed copy, the mutant check on the fixed copy, the model tests, the unit
testbenches, the four-state reset check, the slice through global placement
with its constraint checks, the equivalence proof of the placed slice against
its RTL, the early sign-off checks of both levels and the floorplan check, and
the 1.2 GHz grade's slice through global placement in its own folder with its
constraint checks, early sign-off and floorplan check (`make ci-1200`).
A clean clone of commit cfddeef, which names release 1.5, ran it with an
empty HOME in 10 min 45 s and exited 0. With the grade's slice added, a clean
clone of commit 7eecaa7 ran it with an empty HOME in 33 min 12 s and exited 0,
held to six of the machine's cores beside run 016; a clean clone of commit 7a127d7, which names release 1.6, ran it with an
empty HOME in 12 min 16 s and exited 0.

`make signoff` rebuilds the slice and the base top from a clean checkout to
GDS, the top from the patched copy, with their spare cells; runs the sign-off
command on the slice and then on the base top, the project's own checks, the
cell classes, the views and the spare checks; then derives and makes the
metal-only change of the base's routed top (`make metal-eco`), signs off the
edited top against the fixed copy's synthesis and runs the own checks on it,
its views, the spare check with the used spares and the interrupt structure
check. `RECORD=1` renews `runs/signoff.csv`. It runs outside CI. Run 014
(commit 17fb6a9, eight threads) took 100 min and ended `make signoff:
passed`.

`make signoff-1200` rebuilds the 1.2 GHz grade in `build/g1200` from a clean
folder: the slice, the top from the fixed copy over it, their sign-off runs
(`lzd_slice_1200`, `lzd_top_1200`), and the own checks on the grade's top,
flat timing on the grade's budgets, the interrupt structure, the threshold
flavour report (`make vt-report`) and the AXI4 room included. `make
handoff-1200` packages the grade in `build/g1200/handoff/`, and `make
readme-picture-1200` draws its picture. Run 016 (commit 3c4df70, eight threads) took 112 min and ended `make signoff-1200: failed` on the threshold flavour report alone; every sign-off verdict and every other own check passed.
