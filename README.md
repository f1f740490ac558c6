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
that passes sign-off at 1.06 GHz and, as the faster speed grade `tlsrx_fast`,
at 1.12 GHz. The derivative `tlsrx_s8` keeps the 8 slots of the plan and 11
macros on a layout of its own, at 1.06 GHz. Release 1.8 is signed off: every
sign-off run gives SIGNOFF PASS and every one of the project's own checks
passes, the comparison of the timing models with the block's own timing
among them (below).

| `tlsrx` (273.6 x 171.0 um) | `tlsrx_s8` (302.9 x 189.3 um) |
|---|---|
| ![layout of tlsrx](runs/layout.png) | ![layout of tlsrx_s8](runs/layout_s8.png) |

## Release 1.8

Release 1.8 builds the short paths of three ports so that the timing models
agree with the block's own timing. The layout tool's model writer times two
inputs of one gate that the same port reaches as switching together, and
where their arrivals lie apart it asks more hold at that port than the
block (integration notes, Timing model). Each port now reaches one input of
each gate before a register, or only a clock gate's enable:

- `out_ready`: the egress buffer's valid bit is one sum, and its pointers
  and count load behind clock gates of their own.
- `in_valid`: the flow compare of a beat taken reads `s0_flow`, and
  `s0_first` loads behind S0's gate.
- `evt_ready`: the event queue finds the entry after its head from the write
  pointer and the level, and keeps no read pointer.

The clock tree stage also gives every input a kept buffer of its own where
placement's repair had left a buffer that a later repair could remove. The
ports behave as in release 1.7 in every cycle: the port trace of all 24
bench runs of both products against release 1.7's RTL matches at every
output port, and the front end runs in lockstep with release 1.7's in the
write-back diff (verification, Port trace). The equivalence checker proves
the event queue and the resume marker with the egress buffer equal to
release 1.7's from a reset; on the front end it gave no answer (below). The
outlines, pins and revision are those of release 1.7 (`ID` reads 0x544C5303).

Sign-off, run 44: `make -k signoff THREADS=10 SIGNOFF_FLAGS=--record` in a
clean clone of commit 3f87ef4 into an empty build folder laid out both
products, ran sign-off on the three configurations one after the other,
wrote their figures to `runs/signoff.csv` and ran every own check of each
layout, in 88 minutes. `make` ended without an error.

```
SIGNOFF PASS tlsrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS tlsrx_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS tlsrx_s8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

| Target | Limit | `tlsrx_s8`, 943 ps | `tlsrx_fast`, 893 ps | `tlsrx`, 943 ps |
|---|---|---|---|---|
| Setup at SS | slack >= 0 | +38.4 ps | +13.6 ps | +63.6 ps |
| Hold at FF / SS | slack >= 0 | +6.1 / +35.1 ps | +7.6 / +28.8 ps | +7.6 / +28.8 ps |
| Memory paths at SS (own, `make memory-paths`, the layout's extraction) | | no memory-to-memory path; memory to register +34.8 ps | no memory-to-memory path; memory to register +11.9 ps | +61.9 ps |
| Scan shift | 10 ns | +5,334.1 ps setup at SS | +5,348.6 ps | same |
| Power, workload at TT | <= 50.0 mW (goal) | 45.59 mW | 36.83 mW | 35.81 mW |
| Insertion delay `clk_core` / `clk_cfg` | 350 / 420 ps | 326.9 / 324.4 ps (own check) | 301.1 / 301.1 ps (own check, both grades) | same |
| Skew `clk_core` / `clk_cfg` | 80 ps | 36.9 / 20.8 ps (own check) | 42.6 / 23.5 ps | same |
| Memories' clock arrival | | 290.0 to 326.9 ps, the registers within the same span | 280.6 to 287.7 ps, registers from 258.5 ps | same |
| Clock slew, every tree pin | <= 100 ps | 82.0 ps at SS (own check, both modes, three corners) | 85.4 ps | same |
| SLVT share | <= 28% | 13.4% of instances (own check) | 17.1% | same |
| Outline | 1.6:1 at 48% | 302.944 x 189.340 um, 1.600:1, 57,359 um2 (limit 59,000) | 273.568 x 170.980 um, 1.600:1, 46,775 um2 (limit 47,700) | same |
| Utilization | 48% (band 47.5% to 48.5%) | 48.04% | 48.32% | same |
| Grid tracks M7 / M6 | <= 35% / 20% | 20.1% / 11.3% | 19.9% / 11.3% | same |
| Static IR drop | <= 3% per rail | 0.37% | 0.43% | 0.41% |
| Pass-through | <= 9 cycles | 6 cycles | 6 cycles | 6 cycles |
| Throughput, 64-byte segments | 1 beat a cycle | 1.0 | 1.0 | 1.0 |
| M8, M9, V7, V8 shapes in the GDS | none | none (own check) | none (own check) | same |
| Abstract in a seven-layer database | loads unchanged | loads unchanged, 692 pins (own check) | loads unchanged, 692 pins (own check) | same |
| Timing model against the block's timing | within 2 ps | 66 of 66 arcs at SS, TT and FF, residuals up to 0.8 ps (own check) | 66 of 66 arcs at SS, TT and FF under both grades, residuals up to 1.3 ps (own check) | same |
| Scan chains | 16, balanced | 16 of 784 to 785, flushed (own check) | 16 of 653 to 654, flushed | same |
| Four-state reset check | outputs known after reset | 8 runs pass, digest 27d1abd5 | 8 runs pass, digest fc3acfd5 | same |
| DRC, LVS, routing | clean | 0 markers (70,378 of rules that the kit's own cells break are not judged) | 0 markers (55,976 of rules that the kit's own cells break are not judged) | same |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | same bench |
| Mutants, all and control | 85%, 70% | 100%, 100% (with the slot 7 case, below) | 100%, 100% | same bench |
| Spare cells | each type within 30 um | 0 of 70 clusters idle, every type within 30 um (own check) | 0 of 53 clusters idle, every type within 30 um (own check) | same |
| Pins | release 1.4's slice order and layers | 692 pins on the same edges, order and layers (own check) | the same | same |
| Cells | about 50,000 (limit 100,000; derivative limit 124,000) | 67,294 (sign-off's count), 77,125 placed | 54,422 (sign-off's count), 62,549 placed | same |
| SRAM macros | 11 planned | 11 | 9 | 9 |

The figures are from the sign-off run and its own checks (run 44, commit
3f87ef4), and the memory paths from `make memory-paths` on the same build.
The largest timing-model residual of the slice is at `out_ready`'s hold
(rising), where the model asks 1.3 ps less than the block at SS.

What stays open or rests on estimates:

- Run 44's draw of the derivative's control mutants left one alive (95%):
  `request_slot == 4'(slot)` in the front end's `chain_pick`, stuck at 0 for
  slot 7, since no run applied a check result for a chain in slot 7 to a
  paused flow's stored word. The `slots` case now does (43f4228, after the
  sign-off run), and `signoff run signoff/tlsrx_s8.toml --only
  bench,coverage,mutants` on it drew the same mutants and caught all, 100%
  and 100%; the whole sign-off was not run again on that commit.
- The equivalence checker gave no answer on the front end against release
  1.7's RTL (`make equiv-base`, 1,147 s; separate runs of up to 2,234 s): it
  found no relation for release 1.7's `last_flow`, which has no partner. The
  port trace and the write-back diff are the front end's checks against
  release 1.7.
- Two structures still meet a port at a gate: the front end's credit count
  (`in_valid` and `out_ready`) and the event queue's head and level
  (`evt_ready`). They set no port's hold figure on these layouts, but a new
  layout can move them, and `make compare-views` would then show it.
- The release bars (`--release`, which also hold every figure to
  `runs/signoff.csv`) have not been applied to these layouts; run 44 wrote
  the record that they compare with. `make eco-readback-check` was not run
  on them.
- The memories' timing rests on their typical views scaled by the kit's
  register ratios (specification, Memory timing); the largest ratio of the
  named registers is taken for each check, but the macros' own slow and fast
  behaviour is not known, so memory timing and power stay estimates. Sign-off
  admits no derate that eases a check, so setup at FF stays at the view's
  50 ps where the ratio gives 38 ps.
- The layout's sessions after the clock tree load both corners, so they judge
  hold at SS with the FF memory hold figure (54 ps against 84 ps); sign-off
  judges each corner with its own.
- The derivative's flow keeps the setup repair of high effort, although its
  synthesis meets 943 ps. A trial with the slice's normal effort on release
  1.5's layout (run 39) gave more slack and fewer cells but was not signed off
  whole.
- The reference model gives no resume bound for a flow whose held chain may
  reach its count limit, and none for a flow that resumes on a relay's own
  match, so no generated case holds either; the rule tests cover both. The
  message model keeps 2 slots, so relays of relays appear there only after a
  count limit frees a slot (protocol notes, What the models leave out).
- The reference model takes a check result that falls in a wait or a gap at
  the next beat of any flow, so its runs can resume a flow later than the
  design; the generator then rejects such a case, and `resumes` keeps time
  moving with a tracked flow's beats instead of a wait.
- `ID` still reads 0x544C5303, although firmware now sees relays of held
  relays and the refusals after a count limit.
- The commit register's properties are proven by induction only; the PDR
  engine does not decide them in 600 s.
- No ECO or metal change belongs to this release, and `eco/` is empty. The
  ECO stages (`make eco`, `flow/eco.mk`, `scripts/eco_*.py`) stay in the tree
  and run only when `eco/` holds a patch; their last trial ran on release
  1.5's base at commit 4c692c5 (run 37), with a patch that was not
  committed.

Release 1.8 is commit 46677ac. Its sources, constraints and flow are those
of commit 3f87ef4, which passed sign-off in run 44; the commits after it add checks against
release 1.7, a flow of the derivative's `slots` case, run records and
documents, and change nothing that is built. The commits after 46677ac name
it, give the case generator one helper for its two resume checks and have
`tools/equiv_base.sh` read each copy's files and defines once, with the same
cases and verdicts. A later commit adds flows 96 and 97 to the `resumes`
case: a context write for another flow lands while flow 96's check runs and
must leave it alone, with a deadline close enough that a dropped result
fails (verification, Mutants and coverage). It changes no RTL, constraint or
flow; its bench, coverage and mutant figures come from `signoff run --only
bench,coverage,mutants` on both products (run 45, commit 2f337cf), and the
whole sign-off was not run again on it.
Release 1.7 is commit 012af9d (runs 42 and 43); all three configurations
passed sign-off, but the timing-model comparison failed in both products.
Release 1.6 is commit 6408aa5 (runs 40 and 41); all three configurations
passed sign-off, but the derivative's timing-model comparison failed.
Release 1.5 is commit 4c692c5: all three configurations passed sign-off with
the release bars in run 38, but the slice's timing model asked 2.1 ps more
hold than the block at `evt_ready`, so release 1.5 was not signed off either.
Release 1.4 is commit 93c930a, signed off from a clean clone in run 32. Each
rebuilds as the integration notes say (Rebuilding releases).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `tlsrx.sv` is the top of both products (`tlsrx`, or `tlsrx_s8` with `TLSRX_S8` defined) |
| `tb/` | Top-level self-checking testbench, simulation models of the SRAM macros, the clock gate and the ties, `tb/pending` |
| `eco/` | A metal-only change's patch and its gates on spares, when one is under way; empty in releases 1.3 to 1.8 |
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
averages up to 28) in the first four rows, alone in the next two (run 38), in the next (run 41) beside two light checks of the sign-off build, and alone in the last two, on release 1.7's and release 1.8's sources:

| Commit | Steps | `THREADS` | `make test` |
|---|---|---|---|
| 5f17312 | one after another | 6, held to 6 cores | 51.3 min |
| d3ba170 | side by side | 6, held to 6 cores | 28.4 min |
| d3ba170 | side by side | 15, as `.ci/run` sets it | 19.2 min |
| 107f4ec | side by side | 6, at low priority beside a sign-off run of 14 threads | 27.3 min (18 passed, 0 failed) |
| a5ceab5 | side by side | 15, as `.ci/run` sets it, nothing else running | 15.0 min (18 passed, 0 failed; 15.2 min with the installation) |
| 09ffea2 | side by side | 15, as `.ci/run` sets it, nothing else running | 10.9 min (18 passed, 0 failed; 11.1 min with the installation) |
| 2d141af | side by side | 15, as `.ci/run` sets it, beside two light timing checks of 2 threads | 8.4 min (18 passed, 0 failed; 8.5 min with the installation) |
| 6cb35cd | side by side | 15, as `.ci/run` sets it, nothing else running | 7.1 min (18 passed, 0 failed; 7.1 min with the installation) |
| 0a696eb | side by side | 15, as `.ci/run` sets it, nothing else running | 6.6 min (18 passed, 0 failed; 6.7 min with the installation) |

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
with a base commit's RTL cycle for cycle (release 1.4's unless `--reference`
or `REF` names another), and `make equiv-base` compares units with release
1.7's RTL from a reset in the equivalence checker, all outside CI. `make model` runs the protocol models, outside CI. Every layout
stage runs on eight threads whatever `THREADS` is, so that a rebuild gives
the same layout.

Earlier releases rebuild from clean clones of their commits with `make`, and
`make -k signoff SIGNOFF_FLAGS=--release` signs them off: release 1.8 is
commit 46677ac (run 44), release 1.7 is
commit 012af9d (runs 42 and 43), release 1.6 is
commit 6408aa5 (runs 39 to 41), release 1.5 is commit 4c692c5 (runs 33 to 38), release 1.4 is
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
