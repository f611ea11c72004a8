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

**Release 1.3 is commit 3ea5471** (`doc/release.rst`): release 1.2's
function (`rtl/` with `eco/rtl.patch`, the error interrupt) on a top laid out
again by the full flow from the patched design, with most of its hold cells
removed at their causes: 8,610 in release 1.2, 1,718 now
(`runs/012-area-recovery.rst`). Hold repair pads only the ends that miss the
flow's margin, and each scan chain keeps a clock gate's flops together. The
top keeps release 1.2's outline, pins, pin order and block places; the slice
is release 1.2's, byte for byte. Release 1.2 was commit 59ac081, release 1.1
commit 8cb286e and release 1.0 commit c1c8e7d; each rebuilds from its own
commit.

The slice is signed off: `SIGNOFF PASS`, also under `--release`. The top is
**not signed off**: `SIGNOFF OPEN` under its configuration
`signoff/lzd_top_r13.toml`, with one item open, the top's DRC rule M4.W.3 on
the via pads of the memories inside the slices, which the sign-off command
takes as bare pins at the top (a `tool:` row; `make block-drc` holds all
8,263 markers to the slices' 40 memories). Every other sign-off check of the
top passes, and every one of the project's own checks passes on it: `make
signoff` ended `passed`.

Each figure below comes from run 012, `make signoff THREADS=8 RECORD=1` in a
clean clone of commit 33ca41e (record `runs/012-area-recovery.rst`, report
excerpts in `runs/excerpts/`, cell classes in `runs/cell_classes/`), unless
the row says otherwise.

| target | specification | measured, run 012 | state |
|---|---|---|---|
| output bytes per cycle, four slices, texture workload | at least 12.0 | 15.19 (sign-off bench, both levels) | met |
| slice sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks passed; `--release` `SIGNOFF PASS`, 29 passed | met |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN` (`lzd_top_r13`), 30 checks passed, drc open (`tool:` row); `--release` `SIGNOFF FAIL` on drc alone, 31 passed | open |
| top hold cells | at most 4,300, half of release 1.2's 8,610 | 1,718: AXI4 ports 1,046, memory inputs 407, scan hops 106, links 80, register to register 49, slice inputs 30 (release 1.2: scan hops 5,151) | met |
| top's other repair cells | each class traced, cut where its cause allows | 6,491 (release 1.2: 6,516), by reason and stage in `runs/cell_classes/release-1.3.txt`; not cut | traced |
| equivalence of the top with the patched RTL's synthesis | proved | `equiv` passes | met |
| top's frame: ports, pins, pin order, outline, block places | release 1.2's | sign-off's `frozen` passes against release 1.2's frame | met |
| slice setup, func SS | 0 | +55.2 ps (TT +160.3, FF +210.0; shift SS +379.9) | met |
| slice hold | 0 | +6.3 ps at FF (SS +24.7, TT +12.9), func and shift | met |
| top setup, func SS | 0 | +1.7 ps (TT +87.3, FF +136.2; shift SS +4801.8); release 1.2: +6.8 | met |
| top hold | 0 | +3.2 ps at FF (SS +26.8, TT +15.3), func and shift; release 1.2: +6.3 | met |
| AXI4 valid and ready fall after `core_rst_n` | one period at the pin | 616.3 ps at SS (`m_axi_wvalid`), 311.1 ps at FF (`m_axi_bready`) | met |
| `reg_ack` fall after `cfg_rst_n` | one period at the pin | 923.9 ps at SS, 447.9 ps at FF (a timing session on the hand-off netlist, constraints and parasitics, which reads the AXI4 falls as sign-off does; release 1.1: 739.0 and 364.6) | met |
| flat timing, top and four slices | closes on the frozen budgets | passes in all four sessions: func SS +1.8 / +24.7 ps (setup / hold), func FF +136.4 / +3.6, shift SS +1073.3 / +24.7, shift FF +1532.9 / +3.6; no budget breach | met |
| link port registers, top and slice, every placement | within 30 ps at SS and FF | SS 23.1 to 26.6 ps; FF 22.9 to 28.5 ps | met |
| AXI4 port registers | within 30 ps of their mean | 15.7 ps apart at SS, 13.0 at FF, at most 10.9 ps from the mean | met |
| clock latency | none set | slice 234 ps, top 552 ps (mean of the top's `core_clk` registers, SS) | reported |
| DRC | no class beyond a stock block's | slice 0; top 8,263 of M4.W.3, all within the slices' memories | slice met, top open |
| LVS, router markers, routing overflow | 0 | 0 at both levels | met |
| static IR drop, each level | at most 1% (slice), 2% (top) | slice 0.27% (1.91 mV), top 1.87% (13.1 mV) | met |
| IR drop summed over the levels | at most 3% | worst 2.13% (VSS at slice 0) | met |
| slice die area | at most 32,600 um2 | 30,647 um2 (119.232 x 257.040 um) | met |
| top die area | at most 196,000 um2 | 185,843 um2 (609.660 x 304.830 um), twice as wide as high | met |
| slice utilization, routed | 54%, at most 55% | 54.10% | met |
| channels between slices | at most 12 um | 12.000 and 11.904 um | met |
| SLVT share of cells | at most 28% | slice 0.41%, top 0.05% | met |
| scan chains | at most about 600 flops | longest 595 (slice), top's longest 517; shift simulation through all 88 top chains, 49,617 flops, passes | met |
| four-state reset check | no control output unknown | passes on the patched RTL | met |
| coverage, all runs | 90% of lines and branches | slice 98.92% / 98.30%, top 99.18% / 98.52% (patched RTL) | met |
| mutants | 26 of 30, 14 of 20 control | slice 27 / 20, top 30 / 15 | met |
| slice cells | 26,000 estimated | 40,228 synthesized; 46,342 placed: 40,645 logic, 534 clock tree, 2,557 hold, 2,606 other repair | over the estimate |
| top cells | 15,000 estimated | 27,136 synthesized from the patched RTL; 35,476 placed: 26,695 logic, 572 clock tree, 1,718 hold, 6,491 other repair (release 1.2: 42,927); 220,844 placed over the top and four slices | over the estimate |
| top cell area, placed | none set | 6,398.5 um2: logic 5,608.8, clock tree 131.4, hold 126.6, other repair 531.5 (release 1.2: 6,863.5, hold 537.0) | reported |
| SRAMs | 40 planned at `LIT_STATES` 4 | 44 (10 per slice, 4 in the top) | follows `LIT_STATES` 6 |
| power, workload at TT | none set | slice 54.5 mW, top 259.4 mW with its four slices (release 1.2: 260.2) | reported |

Closed in release 1.3: the cause of the hold cells, by class and stage, and of
the 1,869 that release 1.1 added (`runs/012-area-recovery.rst`); the figures
that release 1.2 had not measured on its edited top (`reg_ack`'s reset fall,
and the pin that the flow left at 0.968 of its slew limit, now traced; the
flow's highest share on the new top is 0.843). Open, in `signoff/pending` with
its figure: the top's DRC rule M4.W.3 (`tool:`), under `lzd_top_r13`. Also
open: the link allowance, set to 1.0 ps from the flow correlation on the new
flow's first routed top (where sign-off read the slices' side 2.9 ps earlier
to 0.6 ps later than the flow), which sign-off's reading on the released top
exceeds by up to 7.0 ps (2.5 to 8.0 ps later), since the difference moves
with the tree (the link figures pass, at most 28.5 ps apart against 30); the
AXI4 inputs' 1,046 hold cells, which the
frozen budgets, OCV over the tree's latency and the top's worst setup paths
on the same inputs leave; the other repair cells, traced but not cut; the
memory taps, which can reach a memory after the registers (a fix sized at FF
was tried and not kept, *Design review*, A2); the top's setup margin, +1.7 ps
against release 1.2's +6.8; the eight mutant survivors of release 1.1 argued to
have no effect at the ports; and a lone core reset of exactly 32 ns, which the
bench draws from 32 to 48 ns and does not force (*Design review*, A1).

## RTL freeze and frozen budgets

The RTL is frozen at commit e6a88e3, and no file in `rtl/` has changed since;
the sign-off command's lock check compares `rtl/`, `tb/`, `tests/cases/` and
the patches with the released copy. Release 1.2's change stands in
`eco/rtl.patch` (with its tests in `eco/tb.patch`), which make applies to a
copy in `build/eco/source/`, from which the top is synthesized and its bench
runs. The slice's port budgets are frozen at commit 12fda37, one set for all
four placements (*Interface*, slice ports): 560 ps of each data port's period
for the top in func, 400 ps for `out_ready`, and in shift 4.0 ns outside the
top, 1.2 ns in the top and 4.8 ns in the slice for the ports that pass
through the top. The slice was signed off with them in runs 008, 010, 011 and
012.

## The project's own checks

They run on the routed top after its sign-off run in `make signoff` (`make
own-checks` and the targets after it), each with a self-test that must fail
on a bad input (`make scripts-selftest`):

| check | make target | what it does | run 012 |
|---|---|---|---|
| scan shift | `scan-shift-top` | shifts every chain of the routed top, the slices' chains in it, on the kit's cell models | pass, 88 chains, 49,617 flops |
| reset four-state | `reset-xcheck` | a short four-state simulation: no control output unknown after reset | pass, on the patched RTL |
| flat timing | `flat-timing` | both levels' routed netlists and sign-off parasitics as one design, each mode and corner, against the slice's budgets, with every untimed port and its reason (`scripts/flat_timing/README.rst`) | pass in all four sessions |
| clock figures | `clock-figures` | clock arrival at the link and AXI4 port registers across the levels | pass, at most 28.47 ps apart (slice 0, FF) |
| IR sum | `ir-sum` | the top's drop at each slice's pins plus the slice's own, per rail | pass, 2.13% |
| final checks | `final-checks` | SLVT share, slice utilization, channels and placed cells by class on the routed DEFs | pass |
| DRC inside the slices | `block-drc` | holds the top's failing DRC markers to the slices' memories (stands in for the top's DRC there) | pass, 8,263 of 8,263 |
| floorplan | `build/lzd_top/place/check.done` | the floorplan check on the placed top: outline, pins, blocks, chains, scan coverage and scan enable | pass |
| chains on the routed top | `final-floorplan-check` | the floorplan check's chain, scan coverage and scan enable items on the routed top's DEF, whose hold cells stand in scan hops | pass, top's 24 chains, longest 517 |
| cell classes | `cell-classes` | the top's placed cells by class at every stage, each hold cell by the end that it protects and each other repair cell by reason (`scripts/cell_classes/README.rst`); a count, not a pass or fail | `runs/cell_classes/release-1.3.txt` |
| flow correlation | `flow-correlation` | times a routed top in the flow's session and as sign-off does, with both parasitics, per path class, and the link clock and slew nearest the limit against the flow's margins | run outside `make signoff` on dev run 012e's top and on run 012's (`runs/012-area-recovery.rst`) |

## Hand-off

`make handoff`, after `make signoff`, packages the release for chip
integration into `build/handoff/`: the top's GDS with each slice drawn once,
both levels' LEF, Liberty at SS, TT and FF, scan-inserted netlists and
sign-off parasitics, self-contained constraints per mode, the slice's
budgets, the clock figures, the AXI4 pin order, the scan chains, the flat
timing and IR reports, and a manifest with checksums. `make handoff-check`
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
| `flow/` | layout scripts, one per stage through the ECO stage and the GDS, and their make rules |
| `eco/` | release 1.2's RTL and testbench patches, and the make rules and design file of their patched copy |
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
and coverage checks of both levels (the top's on the patched copy), the mutant
check, the model tests, the unit testbenches, the four-state reset check, the
slice through global placement with its constraint checks, the equivalence
proof of the placed slice against its RTL, the early sign-off checks of both
levels and the floorplan check. A clean clone of commit edc4051, which names
release 1.3, ran it with an empty HOME in 10 min 2 s and exited 0, and a clean
clone of commit 07bbb84 (the self-test fix below) in 9 min 57 s.

`make signoff` rebuilds the slice and the top from a clean checkout to GDS,
the top from the patched copy, runs the sign-off command on the slice and
then on the top, then the project's own checks, the cell classes and the
views (`build/views`); `RECORD=1` renews `runs/signoff.csv`. It runs outside
CI. Run 012 (commit 33ca41e, eight threads) took 65 min (3,895 s) and ended
`make signoff: passed`.
