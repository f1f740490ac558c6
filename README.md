# Cymophane-TLSRX

`tlsrx` is one slice of a storage DPU's inline TLS receive resynchronizer, one
per 100G port and four per chip. It sits between the TCP offload and the
AES-GCM decryption pipeline, passes one 128-bit beat a cycle, and marks each
byte with its TLS record, its decrypt flag and its 64-bit record sequence.
After the TCP offload reports lost segments on a flow, it stops marking that
flow, searches the following bytes for TLS 1.2 and 1.3 AES-GCM record headers
at all 16 offsets of each beat, chains candidates through their lengths,
confirms one record's GCM tag against eight sequence hypotheses, and resumes
decryption at the next record boundary, with a marker downstream and an event
to firmware. It is a flat block on ASAP7 with the stack cut to M1 to M7.

The repository holds two products built from the same sources. The slice
`tlsrx` keeps 4 candidate slots per flow and 9 SRAM macros, on one layout
signed off at 1.06 GHz and, as the faster speed grade `tlsrx_fast`, at
1.12 GHz. The derivative `tlsrx_s8` keeps the 8 slots of the plan and 11
macros on a layout of its own, at 1.06 GHz.

| `tlsrx` (270.5 x 169.1 um) | `tlsrx_s8` (299.9 x 187.5 um) |
|---|---|
| ![layout of tlsrx](runs/layout.png) | ![layout of tlsrx_s8](runs/layout_s8.png) |

## Release 1.4

Release 1.4 adds the derivative `tlsrx_s8` and leaves release 1.3 as it was.
A chip chooses the derivative where flows whose payload mimics many headers
must resynchronize: with eight candidates live per flow it keeps chains that
the slice drops, for 25% more cells, two more memories and 23% more die. At
the ports and registers the two behave alike, cycle for cycle, and firmware
tells them apart by `STATUS.SLOTS` (4 or 8); `ID` reads 0x544C5303 in both
(interface, Registers). A chip uses one or the other, and both can sit in one
library: every view of the derivative is named `tlsrx_s8`, and its pins stand
on the same edges in the same order as the slice's (integration notes).

The derivative is the sources built with the defines `TLSRX_S8` and
`TLSRX_SLOTS=8` (specification, Eight-slot derivative). Without them the
sources give release 1.3's synthesized netlist byte for byte, and `make`
rebuilds release 1.3's placed and final DEF with the same checksums as runs
20 to 24 (d4869da5..., 3f8bfb29..., runs 28 and 32). Synthesis misses 943 ps
by 66 ps at eight slots (run 26), and the derivative's layout closes it with a
setup repair that also rebuilds cones (runs 27 and 28). Its context macros
stand between its candidate macros, and its functional constraints give every
memory's setup and hold check a margin of 35 and 20 ps over the typical-only
views (specification, Memory margins).

Sign-off of the derivative: the whole run `signoff run signoff/tlsrx_s8.toml
--record` on the layout of commit 3ec6727 passed 27 checks and failed only the
mutants, which the RTL's macro-named top had made to run unmutated (run 30).
With the names written out (commit 12bf86c, same netlist), its function checks
ran again with `--record` and passed the bench, coverage (100% of lines and branches), mutants (29 of 30 and 19 of 20) and the netlist simulations (24 of 24). Release 1.4 was then signed off from a clean clone of commit d88e277 with the release bars (run 32, 150 minutes): SIGNOFF PASS tlsrx, SIGNOFF PASS tlsrx_fast and SIGNOFF PASS tlsrx_s8, 29 passed each, with the same netlists and DEF as the working builds. Every own check passed but the derivative's reset check on netlists and its scan flush, whose benches missed the top's name on netlist runs; commit 93c930a mends the scripts, and both passed on the same netlists. Release 1.4 is commit 93c930a; the commits after it change the own checks' benches, a model test and documents only, and the reset and scan checks passed on both products after them. Nothing is pending: there is no `signoff/pending`, and `tb/pending` is empty.

| Target | Limit | `tlsrx_s8`, 943 ps (run 30) | `tlsrx_fast`, 893 ps (run 23) | `tlsrx`, 943 ps (run 22) |
|---|---|---|---|---|
| Setup at SS | slack >= 0 | +24.4 ps | +15.3 ps | +65.3 ps |
| Hold at FF | slack >= 0 | +10.2 ps (20 ps memory margin in it) | +8.6 ps | +8.6 ps |
| Scan shift | 10 ns | +5,238.8 ps setup at SS | +5,406.0 ps | same |
| Power, workload at TT | <= 50.0 mW (goal) | 45.70 mW | 36.48 mW | 35.48 mW |
| Insertion delay `clk_core` / `clk_cfg` | 350 / 420 ps | 324.4 / 322.3 ps (own check) | 322.7 / 322.7 ps (own check, both grades) | same |
| Skew `clk_core` / `clk_cfg` | 80 ps | 29.5 / 22.5 ps (own check) | 35.4 / 23.5 ps | same |
| Clock slew, every tree pin | <= 100 ps | 72.3 ps at SS (own check, both modes, three corners) | 72.5 ps | same |
| SLVT share | <= 28% | 16.2% of instances (own check) | 17.0% | same |
| Outline | 1.6:1 at 48% | 299.920 x 187.450 um, 1.600:1, 56,220 um2 (limit 59,000) | 270.544 x 169.090 um, 1.600:1, 45,746.3 um2 | same |
| Utilization | 48% (band 47.5% to 48.5%) | 48.40% | 48.38% | same |
| Grid tracks M7 / M6 | <= 35% / 20% | 19.9% / 11.4% | 20.1% / 11.4% | same |
| Static IR drop | <= 3% per rail | 0.63% (estimate) | 0.39% | 0.37% |
| Pass-through | <= 9 cycles | 6 cycles | 6 cycles | 6 cycles |
| Throughput, 64-byte segments | 1 beat a cycle | 1.0 (136 Gb/s) | 1.0 (143 Gb/s) | 1.0 (136 Gb/s) |
| M8, M9, V7, V8 shapes in the GDS | none | none (own check) | none | same |
| Abstract in a seven-layer database | loads unchanged | loads unchanged (own check) | same | same |
| Timing model against the block's timing | within 2 ps | 66 arcs of 16 ports within 2 ps at SS, TT and FF (own check, `make signoff`) | the same at all three corners under each grade's constraints (own check, this release) | same |
| Scan chains | 16, balanced | 16 of 728 to 729 (11,663 flip-flops, 76 of them spares), flushed on the final netlist | 16 of 622 to 623 | same |
| Four-state reset check | outputs known after reset | 8 runs pass, digest c62bb0fd | 8 runs pass, digest efa7dcfd | same |
| DRC, LVS, routing | clean | 0 markers (65,753 of rules that the kit's own cells break are not judged); connectivity traced from the GDS; routing passes | 0 markers | same |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | same bench |
| Mutants, all and control | 85%, 70% | 96.7%, 95% (29 of 30, 19 of 20) | 96.7%, 95% | 96.7%, 95% |
| Spare cells | about 1% to 2% of instances, each type within 30 um | 1,148 (1.5%) in 67 clusters, every cell within 28.46 um of each type (own check) | 902 (1.4%), 29.11 um | same |
| Flip-flops behind a clock gate | (reported) | 9,041 of 11,663, 77.5% | 7,837 of 9,953, 78.7% | same |
| Cells | about 50,000 planned (limit 100,000; derivative about 64,000, limit 124,000) | 64,076 synthesized, 76,312 placed (fill, taps and decap aside) | 51,356 and 59,231 | same |
| SRAM macros | 11 planned | 11 | 9 | 9 |

The derivative's figures are from run 30 (`runs/30_derivative_signoff.rst`,
main figures in `runs/signoff.csv` under `tlsrx_s8`) and its own checks on the
same build (`make TOP=tlsrx_s8 BUILD=build/tlsrx_s8 -k own-checks`, commit
3ec6727's layout). The slice's figures are from runs 22 and 23 on release
1.3's layout, which this release rebuilds with the same checksums; its own
checks ran again with this release's Makefile, now with the timing models
compared at all three corners under each grade's constraints (66 arcs within
2 ps each).

What stays open or rests on estimates:

- Memory timing, power and the memories' clock pins rest on the SRAM macros'
  typical-only views, whose delays the functional constraints derate by 10% at
  every corner. The derivative adds margins on the memories' checks; their
  clock-to-output is not scaled to SS. At 1.4 times typical it would be 65 ps
  later, more than the derivative's worst memory-launched path keeps
  (+24.4 ps at SS, candidate memory 0 to candidate memory 4; design review
  D-02). The slice carries no memory margin; with the derivative's it would
  miss setup by 7.6 ps at 893 ps and hold by 11.4 ps at FF (run 25).
- The derivative's clock insertion leaves 25.6 ps under 350 ps, and its
  synthesis misses 943 ps, so its layout depends on the setup repair's
  rebuilt cones (6,037 rebuffer and 2,811 remap cells, where the slice has 3,938 and none).
- The Liberty models carry no on-chip variation derate on their delay arcs
  (integration notes, Timing model).
- The memory clock check binds a checker into the design, so it runs beside
  sign-off (`make gate-checks`, in CI), on the slice's RTL only.
- The ECO stages ran on release 1.3's base with a trial revision patch
  (run 25: frozen check passed, masks M1 to M3 and V1, V2 changed; not signed
  off whole), and the derivative's base reads back from DEF within 0.00 ps
  (run 31). No patch has run on the derivative.
- The derivative's pins keep the slice's edges and order, but not all of its
  layers: the placer put the derivative's west and east pins on M6 and its
  north pins on M5, where the slice alternates M4 and M6, and M5 and M7
  (integration notes, Eight-slot derivative).
- Two mutants survive the derivative's draw (run 30), since no top-level run
  reaches them: `u_front_end.entry_push[1]` stuck at 1, and the tracker's
  `s3_valid` stuck at 1 in the selection of `post_base`, which shows only after
  a reset taken with a beat at S2. The pipeline unit bench kills both, at 8
  slots in CI and at 4 slots by `scripts/run_unit_benches.sh` (verification,
  Eight-slot derivative).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `tlsrx.sv` is the top of both products (`tlsrx`, or `tlsrx_s8` with `TLSRX_S8` defined) |
| `tb/` | Top-level self-checking testbench, simulation models of the SRAM macros, the clock gate and the ties, `tb/pending` |
| `eco/` | A metal-only change's patch and its gates on spares, when one is under way; empty in releases 1.3 and 1.4 |
| `tests/` | Generated cases (`tests/cases`, the derivative's in `tests/cases/s8`, from `model/gen_cases.py`), unit benches, own check benches, the memory clock checker, the formal proofs of the write-back buffer and of the tag checker's fold |
| `model/` | Reference model at any slot count and the case generator |
| `protocol/` | Murphi models of the resynchronization protocol and the context pipeline |
| `constraints/` | SDC by mode and configuration: `tlsrx_func.sdc` (943 ps), `tlsrx_fast_func.sdc` (893 ps) and the derivative's `tlsrx_s8_func.sdc` (943 ps with memory margins), each reading `tlsrx_func_common.sdc`, and `tlsrx_shift.sdc` |
| `kit/` | Set-up script that makes the seven-layer kit at build time |
| `flow/` | Layout scripts, one a stage, their settings (`settings.tcl`, and the derivative's `settings_tlsrx_s8.tcl` over it), the slice's pin order (`pin_order.txt`, generated by `scripts/pin_order.py`) and the make rules |
| `tools/` | Commands of the synthesis, layout, simulation and equivalence tools, the synthesis script, versions |
| `scripts/` | Own checks of what sign-off does not measure |
| `signoff/` | Sign-off configurations of the two grades (`tlsrx.toml`, `tlsrx_fast.toml`), of the derivative (`tlsrx_s8.toml`) and their shared layout part, locked limits, and `signoff/pending` when an item is open; `design_fast.json` beside `design.json` is generated from it by `scripts/grade_design.py` (`make design-files`), and `design_s8.json` is the derivative's design file |
| `doc/` | Specification, interface, unit boundaries, protocol models, design review, verification, integration notes |
| `runs/` | Table of runs, a record of each run that decided something, report excerpts, the layout pictures |

## Building

`make` builds every result from the committed files: the slice into `build/`
(the seven-layer kit, synthesis at 893 ps, the layout stages, the back end,
GDS and hand-off views in `build/backend`), then the derivative into
`build/tlsrx_s8` (synthesis at 943 ps, its own layout, views named
`tlsrx_s8`). `make TOP=tlsrx_s8 BUILD=build/tlsrx_s8` builds the derivative
alone. A stage is redone when the content of its inputs changes.

`make test` is what CI runs: the slice's bench, memory clock check, proofs,
grade files, model self-test and eight-slot pipeline bench, the derivative's
bench, and for each product its synthesis, placement, early sign-off runs,
equivalence check and floorplan check. The steps of both products run side by
side under `make -j` and share `THREADS`. Each bench run takes a third of it
and every other step a fifth (at least two threads), while the layout stages
keep their own eight. The derivative, the placement chains and the benches
start first because they take longest. Every step writes its output to its
own log in `build/test/` (the derivative's in `build/tlsrx_s8/test/`), prints
a line when it starts and a verdict line when it ends, and records its wall
and CPU seconds in a `.time` file beside the log. `bash .ci/run` installs what
it needs, sets `THREADS` to the number of cores, runs `make -k test` and ends
with a table of the steps' times and the count of verdicts. It was timed from
clean clones with an empty HOME, on 15 cores that other jobs shared, with load
averages up to 28:

| Commit | Steps | `THREADS` | `make test` |
|---|---|---|---|
| 5f17312 | one after another | 6, held to 6 cores | 51.3 min |
| d3ba170 | side by side | 6, held to 6 cores | 28.4 min |
| d3ba170 | side by side | 15, as `.ci/run` sets it | 19.2 min |

The longest chain at 15 threads was the derivative's synthesis, placement and
early run (2.5, 3.9 and 12.8 minutes), and the benches took 14 and 16 minutes.
These clones lay outside the project's usual folder, where the lock that
sign-off compares against was missing, so the grades step, which is a lock
check alone, failed in all three runs. The other 17 steps passed each time.

`make formal` proves the write-back buffer's
bound and the tag checker's idle stage in `PHASE_FOLD`, and `make
gate-checks` checks memory clocks against accesses; both run in CI. `make -k
signoff` runs the whole sign-off of `tlsrx`, then `tlsrx_fast`, then
`tlsrx_s8`, one after the other, and the own checks of each layout, the timing
models compared at all three corners, outside CI, and goes on with the own
checks when one fails; `SIGNOFF_FLAGS=--release` applies the release bars.
`make signoff-grade GRADE=tlsrx_fast` signs off one grade of the slice with
its own checks. `make eco-readback-check` reads the final DEF back as an ECO
would and compares the clock arrivals; `make eco` runs a metal-only change
when `eco/` holds one (integration notes, Metal-only changes). `make correlate
CORRELATE_SIGNOFF=DIR` times a sign-off run's worst endpoints with the flow's
extraction. `make model` runs the protocol models, outside CI. Every layout
stage runs on eight threads whatever `THREADS` is, so that a rebuild gives
the same layout.

Earlier releases rebuild from clean clones of their commits with `make`, and
`make -k signoff SIGNOFF_FLAGS=--release` signs them off: release 1.3 is
commit 53929a1 (runs 20 to 24), release 1.2 commit 44c4116, release 1.1
commit 66dfaec, release 1.0 commit 2c1ef75 (integration notes, Rebuilding
earlier releases).

The project needs the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, OpenROAD, KLayout, Verilator, Yosys with SBY,
ABC and Z3 (for `make formal`), ImageMagick (for the picture in `runs/`), the Debian package
`rumur` (for `make model`), Python with `cryptography`, the four tools named in
`tools/README.rst` (synthesis, place and route, simulation, equivalence), and the
`signoff` command, which is the project's sign-off: only its verdict SIGNOFF PASS
counts as signed off.
