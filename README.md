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

**Release 1.2 is commit 59ac081** (`doc/release.rst`): release 1.1 with the
error interrupt (CTRL[1] ERR_IRQ_EN, *Interface*, Interrupt), made as a
functional ECO on release 1.1's routed top. `rtl/` and every script of
release 1.1 are unchanged and rebuild its routed DEFs byte for byte; the
change is `eco/rtl.patch` and `eco/tb.patch`, which make applies to a copy,
and the layout stage `flow/functional_eco.tcl` (14 cells added, 37 nets
rerouted, no cell of the start moved; `runs/011-error-irq-eco.rst`). Release
1.1 was commit 8cb286e and release 1.0 commit c1c8e7d.

The slice is signed off: `SIGNOFF PASS`, also under `--release`. The edited
top is **not signed off**: `SIGNOFF OPEN` under its own configuration
`signoff/lzd_top_eco.toml`, with one item open, the top's DRC rule M4.W.3 on
the via pads of the memories inside the slices, which the sign-off command
takes as bare pins at the top (a `tool:` row; `make eco-checks` holds all
8,553 markers to the slices' 40 memories). Every other sign-off check of the
edited top passes, and every one of the project's own checks passes on it:
`make signoff` ended `passed`.

Each figure below comes from run 011, `make signoff THREADS=8 RECORD=1` in a
clean clone of commit 06536b6 (record `runs/011-error-irq-eco.rst`, report
excerpts in `runs/excerpts/`), unless the row says otherwise. The top's rows
are the edited top's.

| target | specification | measured, run 011 | state |
|---|---|---|---|
| output bytes per cycle, four slices, texture workload | at least 12.0 | 15.19 (sign-off bench, both levels) | met |
| slice sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks passed; `--release` `SIGNOFF PASS`, 29 passed | met |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN` (`lzd_top_eco`), 30 checks passed, drc open (`tool:` row); `--release` `SIGNOFF FAIL` on drc alone, 31 passed | open |
| ECO: start cells moved, removed, resized | 0 | 0, 0, 0 (sign-off's `frozen` and `goals`) | met |
| ECO: cells added, nets rerouted | at most 17 and 50, from the netlist change | 14 and 37 | met |
| equivalence of the edited top with the patched RTL's synthesis | proved | `equiv` passes | met |
| slice setup, func SS | 0 | +55.2 ps (TT +160.3, FF +210.0; shift SS +379.9) | met |
| slice hold | 0 | +6.3 ps at FF (SS +24.7, TT +12.9), func and shift | met |
| top setup, func SS | 0 | +6.8 ps (TT +88.4, FF +136.8; shift SS +1294.8); run 010's top: +6.9 | met |
| top hold | 0 | +6.3 ps at FF (SS +28.8, TT +14.7), func and shift; run 010's top: +6.1 | met |
| AXI4 valid and ready fall after `core_rst_n` | one period at the pin | 589.9 ps at SS, 291.3 ps at FF | met |
| flat timing, top and four slices | closes on the frozen budgets | passes in all four sessions: func SS +5.9 / +24.7 ps (setup / hold), func FF +136.4 / +4.2, shift SS +1258.0 / +24.7, shift FF +1614.7 / +4.2; no budget breach | met |
| link port registers, top and slice, every placement | within 30 ps at SS and FF | SS 14.5 to 23.0 ps; FF 17.0 to 24.8 ps | met |
| AXI4 port registers | within 30 ps of their mean | 17.1 ps apart at SS, 13.2 at FF, at most 12.0 ps from the mean | met |
| clock latency and skew | none set | slice 234 / 30 ps, top 538 / 32 ps (SS) | reported |
| DRC | no class beyond a stock block's | slice 0; top 8,553 of M4.W.3, all within the slices' memories | slice met, top open |
| LVS, router markers, routing overflow | 0 | 0 at both levels | met |
| static IR drop, each level | at most 1% (slice), 2% (top) | slice 0.27% (1.91 mV), top 1.87% (13.10 mV) | met |
| IR drop summed over the levels | at most 3% | worst 2.13% (VSS at slice 0) | met |
| slice die area | at most 32,600 um2 | 30,647 um2 (119.232 x 257.040 um) | met |
| top die area | at most 196,000 um2 | 185,843 um2 (609.660 x 304.830 um), twice as wide as high | met |
| slice utilization, routed | 54%, at most 55% | 54.10% | met |
| channels between slices | at most 12 um | 12.000 and 11.904 um | met |
| SLVT share of cells | at most 28% | slice 0.41%, top 0.07% | met |
| scan chains | at most about 600 flops | longest 595; shift simulation through all 88 top chains, 49,617 flops, passes | met |
| four-state reset check | no control output unknown | passes on the patched RTL | met |
| coverage, all runs | 90% of lines and branches | slice 98.92% / 98.30%, top 99.18% / 98.52% (patched RTL) | met |
| mutants | 26 of 30, 14 of 20 control | slice 27 / 20, top 30 / 15 (the edited top's draw; release 1.1: slice 26 / 18) | met |
| slice cells | 26,000 estimated | 40,228 synthesized; 46,342 placed: 40,645 logic, 534 clock tree, 2,557 hold, 2,606 other repair | over the estimate |
| top cells | 15,000 estimated | 27,136 synthesized from the patched RTL (release 1.1: 27,331); 42,927 placed: 26,910 logic, 891 clock tree, 8,610 hold, 6,516 other repair; 228,295 placed over the top and four slices | over the estimate |
| SRAMs | 40 planned at `LIT_STATES` 4 | 44 (10 per slice, 4 in the top) | follows `LIT_STATES` 6 |
| power, workload at TT | none set | slice 54.5 mW, top 260.2 mW | reported |

Closed in release 1.2: three of the eleven mutant survivors of release 1.1
now fail a test, and the other eight are argued to have no effect at the
ports (`runs/011-error-irq-eco.rst`); the routed clock trim now stops on a
master swap that did not take. Open, in `signoff/pending` with its figure:
the top's DRC rule M4.W.3 (`tool:`), under `lzd_top` and `lzd_top_eco`.
Also open: the eight survivors above, the ECO stage's 6 ps link allowance,
which sign-off's reading exceeds by up to 2.34 ps on release 1.1's layout
and 1.79 ps on the edited top (`make flow-correlation`; the link figures
still pass with at least 5.2 ps to spare), and the cause of the 1,869 hold
cells that the top gained in run 010.

## RTL freeze and frozen budgets

The RTL is frozen at commit e6a88e3, and no file in `rtl/` has changed since;
the sign-off command's lock check compares `rtl/` with the released copy.
Release 1.2's change stands in `eco/rtl.patch`, which make applies to a copy
in `build/eco/source/`. The slice's port budgets are frozen at commit
12fda37, one set for all four placements (*Interface*, slice ports): 560 ps
of each data port's period for the top in func, 400 ps for `out_ready`, and
in shift 4.0 ns outside the top, 1.2 ns in the top and 4.8 ns in the slice
for the ports that pass through the top. The slice was signed off with them
in runs 008, 010 and 011.

## The project's own checks

They run on the edited top after its sign-off run in `make signoff` (`make
eco-checks`, which runs the targets below on `build/eco/`; `make own-checks`
runs them on the released top), each with a self-test that must fail on a bad
input (`make scripts-selftest`):

| check | make target | what it does | run 011, edited top |
|---|---|---|---|
| scan shift | `scan-shift-top` | shifts every chain of the routed top, the slices' chains in it, on the kit's cell models | pass, 88 chains, 49,617 flops |
| reset four-state | `reset-xcheck` | a short four-state simulation: no control output unknown after reset | pass, on the patched RTL |
| flat timing | `flat-timing` | both levels' routed netlists and sign-off parasitics as one design, each mode and corner, against the slice's budgets, with every untimed port and its reason (`scripts/flat_timing/README.rst`) | pass in all four sessions |
| clock figures | `clock-figures` | clock arrival at the link and AXI4 port registers across the levels | pass, at most 24.78 ps apart (slice 1, FF) |
| IR sum | `ir-sum` | the top's drop at each slice's pins plus the slice's own, per rail | pass, 2.13% |
| final checks | `final-checks` | SLVT share, slice utilization, channels and placed cells by class on the routed DEFs | pass |
| DRC inside the slices | `block-drc` | holds the top's failing DRC markers to the slices' memories (stands in for the top's DRC there) | pass, 8,553 of 8,553 |
| chains and scan on the edited top | `eco-floorplan-check` | the floorplan check's chain, scan coverage and scan enable items on the edited top's DEF | pass, top's 24 chains, longest 518 |
| flow correlation | `flow-correlation` | times a routed top in the flow's session and as sign-off does, with both parasitics, per path class, and the link clock and slew nearest the limit against the ECO stage's margins | run outside `make signoff` on run 010's layout and on the edited top of dev run 011a (`runs/011-error-irq-eco.rst`) |

## Hand-off

`make handoff-eco`, after `make signoff`, packages release 1.2 for chip
integration into `build/eco/handoff/` (`make handoff` packages the released
top of release 1.1 into `build/handoff/`): the top's GDS with each slice drawn once,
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
| `flow/` | layout scripts, one per stage through the ECO stage and the GDS, the functional ECO of release 1.2, and their make rules |
| `eco/` | release 1.2's RTL and testbench patches, the patched copy's design file, and the ECO's make rules |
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

It installs what it needs, then runs `make ci`, three steps at a time with
the mutant check on most of the cores: the lock comparison, the design, bench
and coverage checks of both levels, the mutant check, the lock, design and
bench checks of the ECO's patched copy (`make eco-ci`), the model tests, the
unit testbenches, the four-state reset check, the slice through global
placement with its constraint checks, the equivalence proof of the placed
slice against its RTL, the early sign-off checks of both levels and the
floorplan check. A clean clone of commit 56659e8, which names release 1.2,
ran it with an empty HOME in 8 min 48 s and exited 0 (commit f38095b: 10 min
54 s beside a release run).

`make signoff` rebuilds the slice and the released top from a clean checkout
to GDS, applies the ECO to the routed top, runs the sign-off command on the
slice and then on the edited top, then the project's own checks on the edited
top, and writes the views (`build/eco/views`); `RECORD=1` renews
`runs/signoff.csv`. It runs outside CI. Run 011 (commit 06536b6, eight
threads) took 66 min (3,958 s) and ended `make signoff: passed`.
