# Chartreuse-LZD

Chartreuse-LZD is the LZ texture decompressor of a game console SoC's I/O
complex. Software queues one descriptor per chunk of up to 64 KB on a
register port; a 256-bit AXI4 read master fetches the chunk's literal, length
and offset streams; one of four identical slices decodes it (tANS literal
decoders, canonical Huffman length and offset decoders, a 16-byte-per-cycle
match copy over a 16 KB history); and a 256-bit AXI4 write master stores the
output. The block is built in ASAP7 for 1.0667 GHz at the slow corner, as two
levels: the top `lzd_top` and the slice `lzd_slice`, hardened once and placed
four times. `LIT_STATES` is 6, so each slice has three literal decoders.

![The routed top: four slices along the north edge, the buffers and memories in the centre column, the strip along the south edge](doc/images/lzd_top.png)

**Release 1.10 is commit 903e527** (`doc/release.rst`). It lays the
1.0667 GHz design out again with the top's ECO stage setting the hold cells
and registers of the AXI4 input paths, so that every input meets the
project's aim of +10 ps of setup and +3 ps of hold again
(`runs/021-port-hold.rst`). Its flow keeps the mends of releases 1.8 and 1.9
(`runs/019-timing-margins.rst`, `runs/020-port-aim.rst`). The RTL is release
1.7's: both levels are built from the repaired copy (`rtl/` and `tb/` with
the patches in `eco/`, the last pair `eco/repair_rtl.patch` and
`eco/repair_tb.patch`), and the top's supply rests on a bump array that a
package builds: copper pillar bumps 80 um apart, VDD and VSS alternating,
40 um pads (*Floorplan*, Power grid; *Integration*, Power).

The 1.0667 GHz design's slice is signed off, `SIGNOFF PASS` (27 passed). Its
top is not: run 021 ended `SIGNOFF OPEN` (`lzd_top`, 29 passed), open on the
DRC rule M4.W.3 alone, on the via pads of the memories inside the slices
(`tool:` in `signoff/pending`, 8,306 markers, all within the slices' 40
memories by `make block-drc`). **The design is therefore not signed off.**
Every other check of both levels passes, among them setup and hold at every
mode and corner, sign-off's port skew (at most 24.5 ps against 46.9 ps) and
the static drop on the bump array. Every own check passes: flat timing
closes in all four sessions with no slice budget breached (the worst link
input takes 497.0 of 560 ps), and every slice's link port registers lie
within 20.3 ps at SS and 16.9 ps at FF. Every one of the 277 AXI4 input ends
meets the project's aim: at least +13.3 ps of setup at SS and +5.9 ps of hold
at FF (+10.9 ps at TT) in sign-off's reading (`make axi-room`).

The 1.2 GHz grade (`core_clk` at 833.3 ps, AXI4 budgets of 541.7 ps) is built
from the same RTL in its own folder (`make signoff-1200`). It was not laid
out again with the flow of releases 1.8 to 1.10: its figures are those of
run 018 (commit cd3f311, `runs/018-grade-repair.rst`). Its slice is signed
off; its top is not: it misses hold at 28 AXI4 input ends (-9.0 ps at FF),
with flat timing at FF, the link clock figures and the threshold flavour
report failing with it (`signoff/pending`).

The figures come from run 021, `make signoff THREADS=6 RECORD=1` in a clean
clone of commit 721196d (record `runs/021-port-hold.rst`, excerpts in
`runs/excerpts/`), and from run 018, `make signoff-1200 THREADS=6 RECORD=1`
in a clean clone of commit cd3f311.

| target | specification | 1.0667 GHz, run 021 | 1.2 GHz grade, run 018 | state |
|---|---|---|---|---|
| `core_clk`, AXI4 budgets | 937.5 ps, 610 ps; grade 833.3 ps, 541.7 ps | 937.5 ps, 610 ps | 833.3 ps, 541.7 ps | met |
| output bytes per cycle, texture workload | at least 12.0 | 15.19 (sign-off bench, both levels) | 15.19 | met |
| slice sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 27 passed | `SIGNOFF PASS`, 27 passed | met |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN`, 29 passed; drc (`tool:`) open | `SIGNOFF FAIL`, 28 passed; slack (hold) failed, drc (`tool:`) open | open |
| slice setup / hold, func | 0 | SS +64.6 / +24.7, TT +162.7 / +14.0, FF +195.1 / +6.9 ps | SS +22.7 / +26.2, TT +113.8 / +16.0, FF +163.1 / +7.7 ps | met |
| top setup / hold, func | 0 | SS +13.3 / +27.3, TT +87.6 / +10.9, FF +128.3 / +2.7 ps | SS +3.0 / +6.2, TT +73.9 / -2.0, FF +109.0 / -9.0 ps | 1.0667 GHz met, grade missed |
| flat timing, four sessions | closes on the frozen budgets | func SS +9.75 / +24.75, func FF +128.00 / +2.72, shift SS +1206.09 / +24.75, shift FF +1595.60 / +2.72 ps; no budget breached, worst link input 497.0 of 560 ps | func SS +2.42 / +5.64, func FF +108.98 / -9.05, shift SS +1192.63 / +5.64, shift FF +1573.79 / -9.05 ps; no budget breach | met (1.0667 GHz); hold missed (grade) |
| AXI4 inputs, every end | sign-off's 0; the aim +10 ps setup at SS, +3 ps hold at FF and TT | least setup +13.3 ps at SS, least hold +5.9 ps at FF and +10.9 at TT; aim met at all 277 ends | least setup +3.0 ps, hold -9.0 ps at FF (28 ends under 0); aim missed at 96 of 277 ends | met (1.0667 GHz); missed (grade) |
| link port registers | within 30 ps at SS and FF | SS 17.1 to 20.3 ps, FF 11.4 to 16.9 ps | SS 25.7 to 34.6 ps, FF 18.6 to 21.8 ps | met (1.0667 GHz), missed at slices 0, 1 (grade) |
| AXI4 port registers | within 5% of the period of their mean (sign-off) | sign-off's port item at most 24.5 ps (FF; 23.1 at SS, 24.3 at TT) | sign-off's port item passes | met |
| static IR drop, top | at most 2.0% (grade 2.5%), from the chip's bumps: copper pillars 80 um apart, VDD and VSS alternating, 40 um pads | 1.52% (10.7 mV, VSS), VDD 1.40% | 1.70% (11.9 mV, VSS), VDD 1.56% | met |
| static IR drop, slice | at most 1.0% (grade 0.5%), from its M6 pins | 0.29% (2.02 mV) | 0.29% (2.02 mV) | met |
| IR drop summed at a slice's pins | at most 3% | worst 1.78% (VSS at slice 2) | worst 1.99% (VSS at slice 2) | met |
| slice and top die area | at most 32,600 and 196,000 um2 | 30,647 and 185,843 um2 (the frame's outlines) | the same | met |
| slice utilization, routed | 54%, at most 55% | 54.58% | 54.95% | met |
| SLVT share of cells | at most 28% | slice 0.35%, top 0.34% | slice 0.71%, top 0.81% | met |
| scan chains | at most about 600 flops | slice 598, top 518; all 88 chains shift, 49,823 flops | slice 598, top 518; all 88 chains shift | met |
| DRC | no class beyond a stock block's | slice 0; top 8,306 of M4.W.3, all within the slices' memories | slice 0; top 8,721 of M4.W.3, the same | slice met, top open (tool) |
| LVS, router markers | 0 | 0 at both levels | 0 at both levels | met |
| coverage | 90% of lines and branches | slice 98.92% / 98.30%, top 99.17% / 98.52% | slice 98.92% / 98.30%, top 99.17% / 98.52% | met |
| mutants | 26 of 30, 14 of 20 control | slice 26 / 20, top 30 / 16 | slice 26 / 20, top 30 / 16 | met |
| power, workload at TT | none set | slice 55.1 mW, top 262.0 mW with its four slices | slice 61.5 mW, top 292.9 mW | reported |
| top cells | 15,000 estimated | 27,398 synthesized, 35,131 placed | 27,206 synthesized, 35,412 placed | over the estimate |
| slice cells | 26,000 estimated | 39,846 synthesized, 47,281 placed | 40,710 synthesized, 48,928 placed | over the estimate |

The AXI4 inputs' least room (setup at SS plus about twice the hold at FF) is
28.5 ps, at the ready flags; their cones keep the synthesized logic, which
the ECO stage does not rebuild (`runs/021-port-hold.rst`). The read data
registers, held within sign-off's port skew limit, see the clock 21 ps ahead
of the mean at FF, and their 256 inputs carry 734 hold cells.

Earlier releases each rebuild from their own commit: release 1.9 is commit
fd18c1e (run 020, the flow without the ECO stage's step for the AXI4 inputs'
hold cells; 2 AXI4 ends under the aim), 1.8 3ccdc0a (run 019, 10 ends under
the aim), 1.7 370949a, 1.6 (the grade's first layout) 6c2c8b1, 1.5 bed87c8, 1.4 e6d0de1,
1.3 3ea5471, 1.2 59ac081, 1.1 8cb286e and 1.0 c1c8e7d. Release 1.5's interrupt
fix was a metal-only change of its routed base top; its make rules
(`eco/metal_eco.mk`), scripts (`flow/metal_eco_*`, `eco/irq_edit.py`) and
configurations (`signoff/lzd_top_r15*.toml`) stay in the tree outside the
build and CI, and run at commit 9fb74c2.

Open, in `signoff/pending`: at 1.0667 GHz the DRC rule M4.W.3 (`tool:`); at
the grade the top's hold at 28 AXI4 input ends, with flat timing at FF, the
link clock figures of slices 0 and 1, and two SLVT cells under the flavour
report's 10 ps of hold. Also open: four control mutants that survive the top's draw and four of the slice's
draw, argued or not yet shown to have no effect at the ports
(`runs/017-repair.rst`); the repaired slice's tree, which came about 50 ps
later at the tree stage than release 1.6's, not traced; the grade's port
reference register, which the flow picks about 7 ps from sign-off's at FF;
the memory taps (*Design review*, A2); and a lone core reset of exactly
32 ns, which the bench draws and does not force (*Design review*, A1).

## The project's own checks

They run on the routed levels after their sign-off runs in `make signoff`
(`make own-checks` and the targets after it), each with a self-test that must
fail on a bad input (`make scripts-selftest`). Of these, the flat timing, clock figures and AXI4 room self-tests were run on run 021's levels, the interrupt structure's on run 017's top and the flavour report's on run 018's levels, each failing on every bad input as it must; the others were not run on this release's layouts:

| check | make target | what it does | run 021 (1.0667 GHz) | run 018 (grade) |
|---|---|---|---|---|
| scan shift | `scan-shift-top` | shifts every chain of the routed top, the slices' chains in it, on the kit's cell models | pass, 88 chains, 49,823 flops | pass |
| reset four-state | `reset-xcheck` | a short four-state simulation: no control output unknown after reset | pass | pass |
| flat timing | `flat-timing` | both levels' routed netlists and sign-off parasitics as one design, each mode and corner, against the slice's budgets, with every untimed port and its reason (`scripts/flat_timing/README.rst`) | pass, all four sessions, no budget breached | fails: hold -9.05 ps at FF |
| clock figures | `clock-figures` | clock arrival at the link and AXI4 port registers across the levels | pass, links at most 20.3 ps apart at SS, 16.9 at FF | fails: slices 0 and 1 34.6 and 34.1 ps apart at SS |
| IR sum | `ir-sum` | the top's drop at each slice's pins plus the slice's own, per rail | pass, 1.78% | pass, 1.99% |
| final checks | `final-checks` | SLVT share, slice utilization, channels and placed cells by class on the routed DEFs | pass | pass |
| DRC inside the slices | `block-drc` | holds the top's failing DRC markers to the slices' memories (stands in for the top's DRC there) | pass, 8,306 of 8,306 | pass, 8,721 of 8,721 |
| floorplan | `build/lzd_top/place/check.done` | the floorplan check on the placed top: outline, pins, blocks, chains, scan coverage and scan enable | pass | pass |
| chains on the routed top | `final-floorplan-check` | the floorplan check's chain, scan coverage and scan enable items on the routed top's DEF | pass, 24 chains, longest 518 | pass |
| spare cells | `spare-checks` | lists every spare by group, kind and place, and fails on one unplaced, not tied, read off its chain or clocked behind a gate (`scripts/spare_check/README.rst`) | pass, slice 460 in 23 groups, top 380 in 19 | pass |
| interrupt structure | `irq-structure` | every path from a `cfg_clk` register into `irq` passes one synchronizer (`scripts/irq_structure/README.rst`); its self-test reads a synthesis of the patched copy, whose interrupt reads several crossings | pass | pass |
| cell classes | `cell-classes` | the top's placed cells by class at every stage (`scripts/cell_classes/README.rst`); a count | `runs/cell_classes/release-1.10.txt` | run |
| AXI4 input room | `axi-room` | every AXI4 input end timed as sign-off times it, by class: setup at SS, hold at FF and TT, hold cells, room, and every AXI4 output (`scripts/axi_room/README.rst`); a table | aim met at all 277 ends | aim missed at 96 ends |
| threshold flavours | `vt-report` | cells, area and power at TT by flavour with leakage, the SLVT share against 28%, and every SLVT cell's hold at FF, failing under 10 ps (`scripts/vt_report/README.rst`) | not run at 1.0667 GHz | fails: two SLVT cells at +8.49 and +9.33 ps; power part passes with commit 2207b5d |
| flow correlation | `flow-correlation` | times a routed top in the flow's session and as sign-off does, per path class; fails when the link readings differ by more than 2 ps | not run | not run |

## Hand-off

`make handoff`, after `make signoff`, packages the release for chip
integration into `build/handoff/`: the top's GDS with each slice drawn once,
both levels' LEF, Liberty at SS, TT and FF, scan-inserted netlists and
sign-off parasitics, self-contained constraints per mode, the slice's
budgets, the clock figures, the AXI4 pin order, the scan chains, the spare
lists of both levels, the flat timing and IR reports, and a manifest with
checksums. `make handoff-check` fails on a package that lacks a file, and
`make handoff-selftest` shows it. `make handoff-1200` packages the grade in
`build/g1200/handoff/`. The integration notes are `doc/integration.rst`; the
release note is `doc/release.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (reStructuredText): plan, compressed format, interface, floorplan, workload, design review; integration notes and release note; large layout pictures in `doc/images/` |
| `model/` | Python reference model (encoder, decoder, workload, rate estimate) and the case generators |
| `rtl/` | SystemVerilog as released: `common/` (package and wrappers), `slice/`, `top/` |
| `tb/` | top-level testbench as released, macro and cell models, unit testbenches (`tb/unit/`) |
| `tests/` | model tests and the generated cases (`tests/cases/`) |
| `constraints/` | SDC per level, with the mode taken from `LZD_MODE` and the grade from `LZD_GRADE` |
| `flow/` | layout scripts, one per stage through the ECO stage and the GDS, the spare cells, each level's settings and the grade's, and their make rules |
| `eco/` | the three pairs of RTL and testbench patches (the error interrupt, the interrupt fix, the repair), the make rules of their copies, and release 1.5's metal-only change outside the build |
| `scripts/` | the project's own checks, the hand-off package (`scripts/handoff/`) and the report excerpt generator |
| `signoff/` | sign-off configurations, the locked limits, the bumps' feed points, release 1.2's frame of the top (`lzd_top_frame.def`, written by `scripts/frame_def.py`) and `signoff/pending` |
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
and coverage checks of both levels on the repaired copy, the mutant check on
it, the model tests, the unit testbenches, the four-state reset check, the
slice through global placement with its constraint checks, the equivalence
proof of the placed slice against its RTL, the early sign-off checks of both
levels and the floorplan check, and the 1.2 GHz grade's slice through global
placement in its own folder with its constraint checks, early sign-off and
floorplan check (`make ci-1200`). A clean clone of commit 721196d ran it with an empty HOME in 30 min 6 s,
held to four of the machine's cores beside run 021, and exited 0.

`make signoff` rebuilds both levels from a clean checkout to GDS, from the
repaired copy, with their spare cells; lays the top out while the slice's
sign-off runs; runs the sign-off command on the top; then the project's own
checks, the cell classes, the views, the spare checks, the interrupt
structure and the AXI4 room. `RECORD=1` renews `runs/signoff.csv`. It runs
outside CI. Run 021 (commit 721196d, six threads) took 94 min and ended `make
signoff: passed` (the top's `SIGNOFF OPEN` on its listed DRC `tool:` row does
not fail the make).

`make signoff-1200` does the same for the grade in `build/g1200` from a clean
folder, with the threshold flavour report (`make vt-report`) besides. Run 018
(commit cd3f311, six threads) took 119 min and ended `make signoff-1200:
failed` (`runs/018-grade-repair.rst`). `make handoff-1200` packages the grade
and `make readme-picture-1200` draws its picture.
