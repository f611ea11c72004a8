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

![The routed top: four slices along the north edge, the buffers and memories in the centre column, the strip along the south edge](doc/images/lzd_top_routed.png)

The design is **not signed off**: the slice passes sign-off, the top does not.
The table gives the targets against the latest measured figures. Unless a row
says otherwise, each figure comes from run 006, `make signoff` from a clean
checkout of commit 0f171b1 (record `runs/006-first-full-pass.rst`, report
excerpts in `runs/excerpts/`).

| target | specification | measured (run 006, commit 0f171b1 unless said) | state |
|---|---|---|---|
| output bytes per cycle, four slices, texture workload | at least 12.0 | 15.19 (sign-off bench, both levels) | met |
| slice sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 26 checks passed | met |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF FAIL`: drc and slack; 27 checks passed | open |
| slice setup / hold, worst over modes and corners | 0 | setup +64.4 ps (func slow), hold +9.2 ps (fast) | met |
| top setup, func slow | 0 | -19.3 ps, 5 endpoints, TNS -49.7 ps | missed |
| top hold, func and shift fast | 0 | -2.1 ps, 9 memory inputs, TNS -6.2 ps | missed |
| DRC | no class beyond a stock block's | slice 0; top 7,813 of rule M4.W.3 on the slices' memory pins, a limit of the sign-off command (`make block-drc` holds all to the memories) | slice met, top open |
| LVS, router markers, routing overflow | 0 | 0 at both levels | met |
| static IR drop, each level | at most 1% (slice), 2% (top) | slice 0.30% (2.08 mV), top 1.90% (13.3 mV) | met |
| IR drop summed over the levels | at most 3% | worst 2.19% (VSS, slice 0) | met |
| flat timing across both levels, budgets | closes on the frozen budgets | fails: func slow setup -155.1 ps, hold -33.8 ps, 32 budget breaches (part is the check's own, see `signoff/pending`) | missed |
| link port registers, top and slice | 30 ps apart (the project's figure) | 90.6 to 100.4 ps (slow), 28.3 to 42.6 ps (fast) | missed |
| slice utilization | 54% | 53.95% placed (floorplan check in CI on commit 0f171b1), 58.15% routed | met placed, missed routed |
| channels between slices | at most 12 um | 12.000 and 11.904 um | met |
| top outline | twice as wide as high | 603.180 x 301.590 um | met |
| SLVT share of cells | at most 28% | slice 0.27%, top 0.05% (routed) | met |
| scan chains | at most about 600 flops | longest 595; shift simulation through all 88 top chains passes | met |
| four-state reset check | no control output unknown | passes | met |
| coverage, all runs | 90% of lines and branches | slice 98.92% / 98.30%, top 99.17% / 98.52% | met |
| mutants | 26 of 30, 14 of 20 control | slice 26 / 18, top 30 / 15 | met |
| slice cells | 26,000 estimated | 40,228 synthesized, 56,574 placed | over the estimate |
| top cells | 15,000 estimated | 27,228 synthesized, 43,912 placed, 187,689 over all levels | over the estimate |
| SRAMs | 40 planned at `LIT_STATES` 4 | 44 (10 per slice, 4 in the top) | follows `LIT_STATES` 6 |
| power, workload at TT | none set | slice 55.2 mW, top 263.4 mW | reported |
| clock latency and skew | none set | slice 235 / 33 ps, top 585 / 26 ps (slow) | reported |

Every miss and its figure stands in `signoff/pending`: sign-off items under
the level's name, the project's own checks under `own:`. The two causes of the
top's slack misses are read from the reports, not yet fixed: the top's tree
balances against the slices' mean register latency, so its link registers
are clocked 76 to 86 ps after the slices' at the slow corner and the
slice-to-link paths took about 300 ps of hold cells that also lie on a reset
path; and the flow's extraction reads the top up to 24 ps better in setup and
8.7 ps better in hold than sign-off does.

## RTL freeze

The RTL is frozen at commit e6a88e3. The last changes before it each answer a
report: the reset bypass became a kit cell (crossings), the slice's unit
resets assert with its synchronizer (gate-level simulation from a random
start), and the slices' link outputs come straight from registers. Later RTL
changes need a reason from a report, a review or a failing test. No RTL file
changed after e6a88e3.

## The project's own checks

They run after both sign-off runs in `make signoff` (`make own-checks`), each
with a self-test that must fail on a bad input (`make scripts-selftest`):

| check | make target | what it does | run 006 |
|---|---|---|---|
| scan shift | `scan-shift-top` | shifts every chain of the routed top, the slices' chains in it, on the kit's cell models | pass, 88 chains, 49,614 flops |
| reset four-state | `reset-xcheck` | a short four-state simulation: no control output unknown after reset | pass |
| flat timing | `flat-timing` | both levels' routed netlists and parasitics as one design, each mode and corner, against the slice's budgets (`scripts/flat_timing/README.rst`) | fail in all four sessions |
| clock figures | `clock-figures` | clock arrival at the link and AXI4 port registers across the levels | fail at the links |
| IR sum | `ir-sum` | the top's drop at each slice's pins plus the slice's own, per rail | pass, 2.19% |
| final checks | `final-checks` | SLVT share, slice utilization and channels on the routed DEFs | fail on slice utilization |
| DRC inside the slices | `block-drc` | holds the top's failing DRC markers to the slices' memories (stands in for the top's DRC there) | pass, 7,813 of 7,813 (from commit ce9d8fe) |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (reStructuredText): plan, compressed format, interface, floorplan, workload, design review |
| `model/` | Python reference model (encoder, decoder, workload, rate estimate) and the case generator |
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `slice/`, `top/` |
| `tb/` | top-level testbench, macro and cell models, unit testbenches (`tb/unit/`), `tb/pending` |
| `tests/` | model tests and the generated cases (`tests/cases/`) |
| `constraints/` | SDC per level, with the mode taken from `LZD_MODE` |
| `flow/` | layout scripts, one per stage through the ECO stage and the GDS, and their make rules |
| `scripts/` | the project's own checks (floorplan and scan targets, reset four-state check, scan shift, flat timing, clock figures, IR sum, final checks, DRC inside the slices) and the report excerpt generator |
| `signoff/` | sign-off configurations, the locked limits and `signoff/pending` |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` at both levels signs the design off. Where the command cannot
serve the design, the item stands in `signoff/pending` with a reason that
starts with 'tool:', and an own check stands in: the top's DRC inside the
slices (`make block-drc`). The tools that synthesize,
place and route, simulate and prove equivalence, with their versions and the
step each runs, are listed in `tools/README.rst`. OpenROAD, KLayout, Verilator
and Python 3 with NumPy and pytest are also used.

## Test command

    .ci/run

It installs what it needs, then runs `make ci`: the lock comparison, the
design, bench and coverage checks of both levels, the mutant check, the model
tests, the unit testbenches, the four-state reset check, the slice through
global placement with its constraint checks, the equivalence proof of the
placed slice against its RTL, the early sign-off checks of both levels and
the floorplan check. A clean clone of commit edc9d3c ran it with an empty HOME
in 20 min 3 s and exited 0.

`make signoff` rebuilds every level from a clean checkout to GDS and its
views (`build/views`), runs the sign-off command on the slice and then the
top, and then the project's own checks; `RECORD=1` renews
`runs/signoff.csv`. It runs outside CI. Run 006 (commit 0f171b1, eight
threads) took 72 minutes and ended `make signoff: failed`: the slice passed,
the top failed drc and slack, and flat timing, clock figures and the final
checks failed, as listed above.
