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

![The placed top: four slices along the north edge, the buffers in the centre column, the strip along the south edge](doc/images/lzd_top_placed.png)

The design is **not signed off**. The table below gives the targets against
the latest measured figures, with the run that made each.

The placement and cell figures come from `make layout early` at commit
5998ea4 (record `runs/003-top-placement.rst`), the throughput from the
testbench's workload run (the eight workload chunks twice over on all four
slices) in `signoff run --only lock,design,bench` at commit 6daaa73.
Timing is setup at the slow corner with ideal clocks, before the clock tree;
nothing has been routed yet.

| target | specification | measured | state |
|---|---|---|---|
| output bytes per cycle, four slices, texture workload | at least 12.0 | 15.19 (14.07 over one round of the eight chunks) | met |
| slice placed setup WNS, slow corner, layout mode (`func`, `scan_en` free) | 0 (placement goal: -47 ps) | +7.06 ps, TNS 0 | met at placement |
| top placed setup WNS, slow corner, layout mode | 0 (placement goal: -47 ps) | +23.08 ps, TNS 0 | met at placement |
| slice utilization | 54% | 53.32% | met |
| channels between slices | at most 12 um | 12.000 and 11.904 um | met |
| top outline | twice as wide as high | 603.180 x 301.590 um | met |
| SLVT share of cells | at most 28% | slice 6.5%, top 1.5% (synthesis) | met at synthesis |
| scan chains | at most about 600 flops | slice 595, top 517 | met |
| slice cells | 26,000 estimated | 40,850 synthesized, 44,971 placed instances | over the estimate |
| top cells | 15,000 estimated | 27,539 synthesized, 37,521 placed instances | over the estimate |
| SRAMs | 40 planned at `LIT_STATES` 4 | 44 (10 per slice, 4 in the top) | follows `LIT_STATES` 6 |
| AXI4, irq and register port budgets | 610 ps, 420 ps, 1.8 ns | in the constraints; met at placement | not signed off |
| hold, routing, DRC, LVS, IR drop, flat timing | as the limits say | not run | open |
| sign-off | `SIGNOFF PASS` at both levels | `SIGNOFF PARTIAL` (lock, design, bench pass) | open |

Open items are listed in `signoff/pending`. The mutant check catches 13 of
20 control mutants (at least 14 are needed), a listed miss. The placed slice
is proved equal to its RTL in CI (EQUIVALENT in about 12 s).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (reStructuredText): plan, compressed format, interface, floorplan, workload, design review |
| `model/` | Python reference model (encoder, decoder, workload, rate estimate) and the case generator |
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `slice/`, `top/` |
| `tb/` | top-level testbench, macro and cell models, unit testbenches (`tb/unit/`), `tb/pending` |
| `tests/` | model tests and the generated cases (`tests/cases/`) |
| `constraints/` | SDC per level, with the mode taken from `LZD_MODE` |
| `flow/` | layout scripts, one per stage, and their make rules |
| `scripts/` | the project's own checks (floorplan and scan targets, reset four-state check, scan shift) |
| `signoff/` | sign-off configurations, the locked limits and `signoff/pending` |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` at both levels signs the design off. The tools that synthesize,
place and route, simulate and prove equivalence, with their versions and the
step each runs, are listed in `tools/README.rst`. OpenROAD, KLayout, Verilator
and Python 3 with NumPy and pytest are also used.

## Test command

    .ci/run

It installs what it needs, then runs `make ci`: the lock comparison, the
design and bench checks of both levels, the mutant check, the model tests,
the unit testbenches, the four-state reset check, the slice through
global placement with its constraint checks, the equivalence proof of the
placed slice against its RTL, the early sign-off checks of both levels and
the floorplan check.

`make signoff` rebuilds every level from a clean checkout and runs the
sign-off command on each, slice first. It runs outside CI.
