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

**Release 1.1 is commit 8cb286e** (`doc/release.rst`), with the design of
commit 0e0f503; release 1.0 was commit c1c8e7d. The slice is signed off: `SIGNOFF PASS`, also under
`--release`. The top is **not signed off**: `SIGNOFF OPEN`, with one item
open, the top's DRC rule M4.W.3 on the via pads of the memories inside the
slices, which the sign-off command takes as bare pins at the top (a `tool:`
row; `make block-drc` holds all 8,553 markers to the slices' 40 memories).
Every other sign-off check of the top passes, and every one of the project's
own checks passes: `make signoff` ended `passed`.

Each figure below comes from run 010, `make signoff THREADS=8 RECORD=1` in a
clean clone of commit 0e0f503 (record `runs/010-release.rst`, report excerpts
in `runs/excerpts/`), unless the row says otherwise.

| target | specification | measured, run 010 | state |
|---|---|---|---|
| output bytes per cycle, four slices, texture workload | at least 12.0 | 15.19 (sign-off bench, both levels) | met |
| slice sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 27 checks passed; `--release` `SIGNOFF PASS`, 28 passed | met |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN`, 28 checks passed, drc open (`tool:` row); `--release` `SIGNOFF FAIL` on drc alone, 29 passed | open |
| slice setup, func SS | 0 | +55.2 ps (TT +160.3, FF +210.0; shift SS +379.9) | met |
| slice hold | 0 | +6.3 ps at FF (SS +24.7, TT +12.9), func and shift | met |
| top setup, func SS | 0 | +6.9 ps (TT +89.5, FF +136.5; shift SS +1294.8) | met |
| top hold | 0 | +6.1 ps at FF (SS +28.8, TT +15.8), func and shift | met |
| AXI4 valid and ready fall after `core_rst_n` | one period at the pin | 589.9 ps at SS, 291.3 ps at FF | met |
| flat timing, top and four slices | closes on the frozen budgets | passes in all four sessions: func SS +6.4 / +24.7 ps (setup / hold), func FF +136.5 / +4.3, shift SS +1257.9 / +24.7, shift FF +1614.7 / +4.3; no budget breach | met |
| link port registers, top and slice, every placement | within 30 ps at SS and FF | SS 15.4 to 23.9 ps; FF 17.7 to 25.5 ps (run 008: 32.9 at FF) | met |
| AXI4 port registers | within 30 ps of their mean | 17.1 ps apart at SS, 13.2 at FF, at most 12.0 ps from the mean | met |
| clock latency and skew | none set | slice 234 / 30 ps, top 538 / 32 ps (SS) | reported |
| DRC | no class beyond a stock block's | slice 0; top 8,553 of M4.W.3, all within the slices' memories | slice met, top open |
| LVS, router markers, routing overflow | 0 | 0 at both levels | met |
| static IR drop, each level | at most 1% (slice), 2% (top) | slice 0.27% (1.91 mV), top 1.87% (13.10 mV, 0.9 mV of headroom) | met |
| IR drop summed over the levels | at most 3% | worst 2.13% (VSS at slice 0) | met |
| slice die area | at most 32,600 um2 | 30,647 um2 (119.232 x 257.040 um) | met |
| top die area | at most 196,000 um2 | 185,843 um2 (609.660 x 304.830 um), twice as wide as high | met |
| slice utilization, routed | 54%, at most 55% | 54.10% | met |
| channels between slices | at most 12 um | 12.000 and 11.904 um | met |
| SLVT share of cells | at most 28% | slice 0.41%, top 0.07% | met |
| scan chains | at most about 600 flops | longest 595; shift simulation through all 88 top chains passes | met |
| four-state reset check | no control output unknown | passes | met |
| coverage, all runs | 90% of lines and branches | slice 98.92% / 98.30%, top 99.17% / 98.52% | met |
| mutants | 26 of 30, 14 of 20 control | slice 26 / 18, top 30 / 15 | met |
| slice cells | 26,000 estimated | 40,228 synthesized; 46,342 placed: 40,645 logic, 534 clock tree, 2,557 hold, 2,606 other repair | over the estimate |
| top cells | 15,000 estimated | 27,331 synthesized; 42,913 placed: 26,896 logic, 891 clock tree, 8,610 hold, 6,516 other repair; 228,281 placed over the top and four slices | over the estimate |
| SRAMs | 40 planned at `LIT_STATES` 4 | 44 (10 per slice, 4 in the top) | follows `LIT_STATES` 6 |
| power, workload at TT | none set | slice 54.5 mW, top 260.2 mW | reported |

Closed since run 006: the top's setup and hold, the clock offset at the
links (`runs/007-closure.rst`, and at the fast corner `runs/009-link-clock.rst`),
flat timing, the slice's routed utilization, the AXI4 handshakes' reset fall
and the gap between the flow's timing and sign-off's. Open, in
`signoff/pending` with its figure: the top's DRC rule M4.W.3 (`tool:`).

## RTL freeze and frozen budgets

The RTL is frozen at commit e6a88e3, and no RTL file has changed since. The
slice's port budgets are frozen at commit 12fda37, one set for all four
placements (*Interface*, slice ports): 560 ps of each data port's period for
the top in func, 400 ps for `out_ready`, and in shift 4.0 ns outside the top,
1.2 ns in the top and 4.8 ns in the slice for the ports that pass through the
top. The slice was signed off with them in runs 008 and 010.

## The project's own checks

They run after both sign-off runs in `make signoff` (`make own-checks`), each
with a self-test that must fail on a bad input (`make scripts-selftest`):

| check | make target | what it does | run 010 |
|---|---|---|---|
| scan shift | `scan-shift-top` | shifts every chain of the routed top, the slices' chains in it, on the kit's cell models | pass, 88 chains, 49,614 flops |
| reset four-state | `reset-xcheck` | a short four-state simulation: no control output unknown after reset | pass |
| flat timing | `flat-timing` | both levels' routed netlists and sign-off parasitics as one design, each mode and corner, against the slice's budgets, with every untimed port and its reason (`scripts/flat_timing/README.rst`) | pass in all four sessions |
| clock figures | `clock-figures` | clock arrival at the link and AXI4 port registers across the levels | pass, at most 25.47 ps apart (slice 1, FF) |
| IR sum | `ir-sum` | the top's drop at each slice's pins plus the slice's own, per rail | pass, 2.13% |
| final checks | `final-checks` | SLVT share, slice utilization, channels and placed cells by class on the routed DEFs | pass |
| DRC inside the slices | `block-drc` | holds the top's failing DRC markers to the slices' memories (stands in for the top's DRC there) | pass, 8,553 of 8,553 |
| flow correlation | `flow-correlation` | times a routed top in the flow's session and as sign-off does, with both parasitics, per path class | run on run 006's layout only (`runs/007-closure.rst`) |

## Hand-off

`make handoff`, after `make signoff`, packages the design for chip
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
| `tb/` | top-level testbench, macro and cell models, unit testbenches (`tb/unit/`), `tb/pending` |
| `tests/` | model tests and the generated cases (`tests/cases/`) |
| `constraints/` | SDC per level, with the mode taken from `LZD_MODE` |
| `flow/` | layout scripts, one per stage through the ECO stage and the GDS, and their make rules |
| `scripts/` | the project's own checks, the hand-off package (`scripts/handoff/`) and the report excerpt generator |
| `signoff/` | sign-off configurations, the locked limits and `signoff/pending` |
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

It installs what it needs, then runs `make ci`: the lock comparison, the
design, bench and coverage checks of both levels, the mutant check, the model
tests, the unit testbenches, the four-state reset check, the slice through
global placement with its constraint checks, the equivalence proof of the
placed slice against its RTL, the early sign-off checks of both levels and
the floorplan check. Clean clones of commit 0e0f503 (the design of release
1.1) and of commit 1a02794 (the commit that names the release) each ran it
with an empty HOME, in 20 min 35 s and 20 min 36 s, and exited 0.

`make signoff` rebuilds every level from a clean checkout to GDS and its
views (`build/views`), runs the sign-off command on the slice and then the
top, and then the project's own checks; `RECORD=1` renews
`runs/signoff.csv`. It runs outside CI. Run 010 (commit 0e0f503, eight
threads) took 55 min 16 s and ended `make signoff: passed`.
