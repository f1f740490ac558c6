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

| `tlsrx` (273.6 x 171.0 um) | `tlsrx_s8` (302.9 x 189.3 um) |
|---|---|
| ![layout of tlsrx](runs/layout.png) | ![layout of tlsrx_s8](runs/layout_s8.png) |

## Release 1.5

Release 1.5 times the SRAM macros as the kit's own corners say, in all three
configurations, and closes them under it. The macros have typical views only.
Until release 1.4 every corner took their 218 ps clock-to-output and 50 ps
checks with a 10% derate, so the worst paths of two configurations ended
inside the model's own error (design review, D-02). The functional constraints
now scale each macro's clock-to-output, setup and hold by the ratios that the
kit's registers show between SS, TT and FF (specification, Memory timing):
336.5 ps of clock-to-output, 85.5 ps of setup and 84.0 ps of hold at SS, and
147.0 ps of early clock-to-output and 54.0 ps of hold at FF. Every flow stage
that times, sign-off and the hand-off views use them.

Under that timing release 1.4's layouts missed setup at SS by 54.8 ps (slice
at 943 ps), 104.8 ps (893 ps) and 72.8 ps (derivative), on the paths where a
request's word is read from the candidate memories, updated and written back
in the same cycle (run 33). The function is unchanged, and so are the ports,
cycle for cycle, against release 1.4 at both slot counts; inside, the block
changes as follows:

- The write-back of an applied request goes through a commit register, which
  writes the memories in the port slot that the write-back used or in an idle
  cycle, with its bypass at S1 and at a request's fetch (specification,
  Pipeline). No memory-to-memory path is left in one cycle.
- The derivative's slot loop and key schedule are fixed at their cause
  (specification, Slot loop), so its synthesis meets 943 ps with 5.2 ps in
  its estimate, where release 1.4's missed by 66 ps (run 34).
- The memories (in the derivative the front end's seven) are clocked one
  tree level ahead of the registers beside them, and the spare clusters follow the cells that the tree and repair place
  (specification, Clock tree and scan; Spare cells and ECOs).
- Both outlines grow by about 2% to keep 48% utilization with the new cells:
  the slice to 273.568 x 170.980 um, the derivative to 302.944 x 189.340 um.
- Both products keep the pins of release 1.4's slice, their edges, order and
  layers, so a chip wires either product and either release in the same
  order (integration notes, Pins).

Sign-off, run 38: `make -k signoff THREADS=12 SIGNOFF_FLAGS=--release` in a
clean clone of commit 4c692c5 into an empty build folder, which built both
products (the same netlists and DEF as run 36) and signed off the three
configurations with the release bars, each figure equal to its record in
`runs/signoff.csv`, and ran every own check of each layout. All passed but
one own check, the slice's timing model at SS (below), so `make` ended with
exit 2. The record runs are run 36 (`--record`, the slice's grades in a clean
clone of a860ea4, the derivative's in the working build of 107f4ec).

```
SIGNOFF PASS tlsrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS tlsrx_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS tlsrx_s8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

| Target | Limit | `tlsrx_s8`, 943 ps | `tlsrx_fast`, 893 ps | `tlsrx`, 943 ps |
|---|---|---|---|---|
| Setup at SS | slack >= 0 | +18.4 ps | +15.0 ps | +65.0 ps |
| Hold at FF / SS | slack >= 0 | +9.2 ps / +34.1 ps | +10.0 / +27.8 ps | +10.0 / +27.8 ps |
| Memory paths at SS (own, `make memory-paths`) | | no memory-to-memory path; memory to register +35.7 ps | no memory-to-memory path; memory to register +11.4 ps | +61.4 ps |
| Scan shift | 10 ns | +5,247.6 ps setup at SS | +5,401.6 ps | same |
| Power, workload at TT | <= 50.0 mW (goal) | 45.63 mW | 36.73 mW | 35.72 mW |
| Insertion delay `clk_core` / `clk_cfg` | 350 / 420 ps | 338.7 / 337.3 ps (own check) | 322.2 / 316.8 ps (own check, both grades) | same |
| Skew `clk_core` / `clk_cfg` | 80 ps | 44.1 / 33.8 ps (own check) | 39.9 / 27.7 ps | same |
| Memories' clock arrival | (ahead of the registers) | front end's 294.5 to 328.1 ps | 282.3 to 292.4 ps | same |
| Clock slew, every tree pin | <= 100 ps | 75.4 ps at SS (own check, both modes, three corners) | 88.9 ps | same |
| SLVT share | <= 28% | 16.7% of instances (own check) | 15.6% | same |
| Outline | 1.6:1 at 48% | 302.944 x 189.340 um, 1.600:1, 57,359 um2 (limit 59,000) | 273.568 x 170.980 um, 1.600:1, 46,775 um2 (limit 47,700) | same |
| Utilization | 48% (band 47.5% to 48.5%) | 47.93% | 48.06% | same |
| Grid tracks M7 / M6 | <= 35% / 20% | 20.1% / 11.3% | 19.9% / 11.3% | same |
| Static IR drop | <= 3% per rail | 0.32% | 0.40% | 0.38% |
| Pass-through | <= 9 cycles | 6 cycles | 6 cycles | 6 cycles |
| Throughput, 64-byte segments | 1 beat a cycle | 1.0 | 1.0 | 1.0 |
| M8, M9, V7, V8 shapes in the GDS | none | none (own check) | none (own check) | same |
| Abstract in a seven-layer database | loads unchanged | loads unchanged, 692 pins (own check) | loads unchanged, 692 pins (own check) | same |
| Timing model against the block's timing | within 2 ps | all 66 arcs at SS, TT and FF (own check, run 38) | 65 of 66 arcs at SS, all at TT and FF; `evt_ready` hold at SS 2.1 ps, the model asking the more (own check, a miss, run 38) | same |
| Scan chains | 16, balanced | 16 of 778 to 779, flushed (own check) | 16 of 651 to 652, flushed | same |
| Four-state reset check | outputs known after reset | 8 runs pass, digest c62bb0fd | 8 runs pass, digest efa7dcfd | same |
| DRC, LVS, routing | clean | 0 markers (69,809 of rules that the kit's own cells break are not judged) | 0 markers (53,751 of rules that the kit's own cells break are not judged) | same |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | same bench |
| Mutants, all and control | 85%, 70% | 100.0%, 90% | 96.7%, 95% | 96.7%, 95% |
| Spare cells | each type within 30 um | 0 of 68 clusters idle, every type within 30 um (own check) | 0 of 53 clusters idle, every type within 30 um (own check) | same |
| Pins | release 1.4's slice order and layers | 692 pins on the same edges, order and layers (own check) | the same | same |
| Cells | about 50,000 (limit 100,000; derivative limit 124,000) | 66,278 (sign-off's count), 76,913 placed | 53,752 (sign-off's count), 62,088 placed | same |
| SRAM macros | 11 planned | 11 | 9 | 9 |

The figures are from the release run and its own checks (run 38, commit
4c692c5), which equal those of the record runs (run 36). Memory-path figures
are `make memory-paths` with the layout's extraction (run 35).

What stays open or rests on estimates:

- The memories' timing rests on their typical views scaled by the kit's
  register ratios (specification, Memory timing); the largest ratio of the
  named registers is taken for each check, but the macros' own slow and fast
  behaviour is not known, so memory timing and power stay estimates. Sign-off
  admits no derate that eases a check, so setup at FF stays at the view's
  50 ps where the ratio gives 38 ps.
- The layout's sessions after the clock tree load both corners, so they judge
  hold at SS with the FF memory hold figure (54 ps against 84 ps); sign-off
  judges each corner with its own.
- The derivative's flow keeps release 1.4's setup repair of high effort,
  which rebuilt 2,525 cells by remapping and 5,449 by rebuffering on this
  layout (release 1.4: 2,811 and 6,037), although its synthesis now meets
  943 ps. A trial with the slice's normal effort (run 39) gave +29.4 ps of
  setup and +11.2 ps of hold in sign-off's slack check, with 643 fewer cells
  and 11.1% SLVT, but was not signed off whole and is not in this release.
- The slice's timing models match the block within 2 ps on every compared arc
  at TT and FF, and on 65 of 66 at SS: the model's `evt_ready` hold is 2.1 ps
  above the block's own at every input slew from 0 to 20 ps (`make
  compare-views`, run 38), a listed miss of the own check on the safe side;
  its cause was not found. The derivative's match on all 66 at every corner
  since the comparison counts the memories' clock pins in the earliest
  insertion, as the model does (run 38; it read 4.5 ps before).
- The commit register's properties are proven by induction only; the PDR
  engine does not decide them in 600 s. The locked testbench reaches its
  bypasses rarely (one merge at S1 in 24 runs, no fetch bypass); the
  pipeline unit bench and the proof cover them.
- The port comparisons with release 1.4 (`tests/bench/port_trace/run.sh`,
  `make writeback-diff`) run outside CI, since each takes 6 to 20 minutes.
- The record runs (run 36) ran in a clean clone of commit a860ea4 for the
  slice's grades and in the working build of commit 107f4ec for the
  derivative; the release run from a clean clone of commit 4c692c5 (run 38)
  rebuilt both layouts file for file and found every recorded figure.
- The ECO trial on the slice's new base passed its frozen, design, bench,
  slack and electrical checks at both grades but was not signed off whole;
  no patch was judged on the derivative's base.

Release 1.5 is commit 4c692c5, whose sources, constraints and flow are those
of commit 107f4ec and whose later changes are the view comparison, the
sign-off target's order, the front end's differential check, run records
and documents; it was signed off from a clean clone in run 38 (commit
09ffea2 after it writes that order as prerequisites again, with the same
behaviour, and changes nothing that is built). Release 1.4 is commit
93c930a, signed off from a clean clone in run 32. Both rebuild as the
integration notes say (Rebuilding releases).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `tlsrx.sv` is the top of both products (`tlsrx`, or `tlsrx_s8` with `TLSRX_S8` defined) |
| `tb/` | Top-level self-checking testbench, simulation models of the SRAM macros, the clock gate and the ties, `tb/pending` |
| `eco/` | A metal-only change's patch and its gates on spares, when one is under way; empty in releases 1.3, 1.4 and 1.5 |
| `tests/` | Generated cases (`tests/cases`, the derivative's in `tests/cases/s8`, from `model/gen_cases.py`), unit benches, own check benches, the memory clock checker, the formal proofs of the write-back buffer and of the tag checker's fold |
| `model/` | Reference model at any slot count and the case generator |
| `protocol/` | Murphi models of the resynchronization protocol and the context pipeline |
| `constraints/` | SDC by mode and configuration: `tlsrx_func.sdc` (943 ps), `tlsrx_fast_func.sdc` (893 ps) and the derivative's `tlsrx_s8_func.sdc` (943 ps), each reading `tlsrx_func_common.sdc`, which scales the memories' timing to the corner, and `tlsrx_shift.sdc` |
| `kit/` | Set-up script that makes the seven-layer kit at build time |
| `flow/` | Layout scripts, one a stage, their settings (`settings.tcl`, and the derivative's `settings_tlsrx_s8.tcl` over it), the pin order and layers of release 1.4's slice (`pin_order.txt`, generated by `scripts/pin_order.py`) and the make rules |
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
clean clones with an empty HOME, on 15 cores that other jobs shared (load
averages up to 28) in the first four rows, and alone in the last two (run 38):

| Commit | Steps | `THREADS` | `make test` |
|---|---|---|---|
| 5f17312 | one after another | 6, held to 6 cores | 51.3 min |
| d3ba170 | side by side | 6, held to 6 cores | 28.4 min |
| d3ba170 | side by side | 15, as `.ci/run` sets it | 19.2 min |
| 107f4ec | side by side | 6, at low priority beside a sign-off run of 14 threads | 27.3 min (18 passed, 0 failed) |
| a5ceab5 | side by side | 15, as `.ci/run` sets it, nothing else running | 15.0 min (18 passed, 0 failed; 15.2 min with the installation) |
| 09ffea2 | side by side | 15, as `.ci/run` sets it, nothing else running | 10.9 min (18 passed, 0 failed; 11.1 min with the installation) |

The longest chain at 15 threads was the derivative's synthesis, placement and
early run (2.5, 3.9 and 12.8 minutes), and the benches took 14 and 16 minutes.
The clones of the first three rows lay outside the project's usual folder,
where the lock that sign-off compares against was missing, so the grades
step, which is a lock check alone, failed in those three runs; the other 17
steps passed each time. Alone, the longest steps were the derivative's early
run (11.2 minutes) and bench (10.7 minutes).

`make formal` proves the write-back buffer's
bound and the tag checker's idle stage in `PHASE_FOLD`, and `make
gate-checks` checks memory clocks against accesses; both run in CI. `make -k
signoff` runs the whole sign-off of `tlsrx`, then `tlsrx_fast`, then
`tlsrx_s8`, one after the other, and the own checks of each layout, the timing
models compared at all three corners, outside CI, and goes on with the own
checks and with the derivative when a check fails; `SIGNOFF_FLAGS=--release` applies the release bars.
`make signoff-grade GRADE=tlsrx_fast` signs off one grade of the slice with
its own checks. `make eco-readback-check` reads the final DEF back as an ECO
would and compares the clock arrivals; `make eco` runs a metal-only change
when `eco/` holds one (integration notes, Metal-only changes). `make correlate
CORRELATE_SIGNOFF=DIR` times a sign-off run's worst endpoints with the flow's
extraction, and `make memory-paths` reports the worst path of each class
(memory or register at either end) at SS and FF for each grade.
`tests/bench/port_trace/run.sh` and `make writeback-diff` compare the ports
with release 1.4's RTL cycle for cycle, outside CI. `make model` runs the protocol models, outside CI. Every layout
stage runs on eight threads whatever `THREADS` is, so that a rebuild gives
the same layout.

Earlier releases rebuild from clean clones of their commits with `make`, and
`make -k signoff SIGNOFF_FLAGS=--release` signs them off: release 1.4 is
commit 93c930a (runs 30 to 32), release 1.3 commit 53929a1 (runs 20 to 24), release 1.2 commit 44c4116, release 1.1
commit 66dfaec, release 1.0 commit 2c1ef75 (integration notes, Rebuilding
earlier releases).

The project needs the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, OpenROAD, KLayout, Verilator, Yosys with SBY,
ABC and Z3 (for `make formal`), ImageMagick (for the picture in `runs/`), the Debian package
`rumur` (for `make model`), Python with `cryptography`, the four tools named in
`tools/README.rst` (synthesis, place and route, simulation, equivalence), and the
`signoff` command, which is the project's sign-off: only its verdict SIGNOFF PASS
counts as signed off.
