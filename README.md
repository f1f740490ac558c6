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
to firmware. It is a flat block on ASAP7 with the stack cut to M1 to M7, at
1.06 GHz or, as the faster speed grade, 1.12 GHz, with 9 SRAM macros and about
51,000 synthesized cells.

![placed and routed layout](runs/layout.png)

## Release 1.3

Release 1.3 is a faster speed grade of the same slice on one layout. The
layout is signed off both at the mission's 1.06 GHz (`tlsrx`, `clk_core` at
943 ps) and at 1.12 GHz (`tlsrx_fast`, 893 ps, 143 Gb/s), with `clk_cfg`
divided by two at each and the port budgets kept in picoseconds
(specification, Speed grades). Synthesis and layout work at 893 ps. The
function is release 1.2's, merged into the sources: bit 2 of `CMD_STATUS`
and `ID` 0x544C5303 (interface, Registers). To reach 893 ps the slot loop was
restructured so that it starts from registers holding a cycle's decoded
answers, the event queue became a ring whose `evt_ready` reaches no
clock-gate enable, and the tag checker and front end share their sequence
adders (specification, Slot loop and Other short paths). Synthesis now meets
893 ps in its own estimate (2 ps to spare, 51,365 cells) where release 1.2's
RTL missed it by 355 ps and was built for a relaxed clock (runs 17 and 18).
The spare clusters stand where the placed logic is, pin channels included,
and their reach is checked on the final layout.

Release 1.3's layout is that of commit c01c7a8 (run 20). Its whole sign-offs
with `--record` gave SIGNOFF PASS at both grades, 28 passed each: run 23 for
`tlsrx_fast` and run 22 for `tlsrx`. Release 1.3 is commit 53929a1, which
records them, signed off from a clean clone with the release bars at both
grades (run 24: SIGNOFF PASS, 29 passed each, record among them, and every
own check). Later commits change documents and run records only.
Nothing is pending: there is no `signoff/pending`, and `tb/pending` is empty.

| Target | Limit | `tlsrx_fast`, 893 ps (run 23) | `tlsrx`, 943 ps (run 22) | Release 1.2 (run 15) |
|---|---|---|---|---|
| Setup at SS | slack >= 0 | +15.3 ps | +65.3 ps | +3.2 ps |
| Hold at FF | slack >= 0 | +8.6 ps | +8.6 ps | +11.1 ps |
| Scan shift | 10 ns | +5,406.0 ps setup at SS | same | +5,282.6 ps |
| Power, workload at TT | <= 50.0 mW (goal) | 36.48 mW | 35.48 mW | 34.8 mW |
| Insertion delay `clk_core` / `clk_cfg` | 350 / 420 ps | 322.7 / 322.7 ps (own check, both grades) | same | 320.2 / 318.1 ps |
| Skew `clk_core` / `clk_cfg` | 80 ps | 35.4 / 23.5 ps (own check) | same | 32.8 / 16.7 ps |
| Clock slew, every tree pin | <= 100 ps | 72.5 ps at SS (own check, both modes, three corners) | same | 76.8 ps |
| SLVT share | <= 28% | 17.0% of instances (own check) | same | 18.9% |
| Outline | 1.6:1, die <= 47,700 um2, goal <= 45,746.3 um2 | 270.544 x 169.090 um, 1.600:1, 45,746.3 um2 | same | same |
| Utilization | 48% (band 47.5% to 48.5%) | 48.38% | same | 48.35% |
| Rebuffer and remap cells | at most half of release 1.2's 9,039 | 3,938 and 0 (`scripts/repair_cells.py`) | same | 6,391 and 2,648 |
| Grid tracks M7 / M6 | <= 35% / 20% | 20.1% / 11.4% | same | 20.1% / 11.4% |
| Static IR drop | <= 3% per rail | 0.39% (estimate) | 0.37% | 0.35% |
| Pass-through | <= 9 cycles | 6 cycles | 6 cycles | 6 cycles |
| Throughput, 64-byte segments | 1 beat a cycle | 1.0 beat a cycle (143 Gb/s) | 1.0 (136 Gb/s) | 1.0 |
| M8, M9, V7, V8 shapes in the GDS | none | none (own check) | same | none |
| Abstract in a seven-layer database | loads unchanged | loads unchanged (own check) | same | same |
| Timing model against the block's timing | within 2 ps | 66 arcs of 16 ports within 2 ps at SS under each grade's constraints (own check) | same | same |
| Scan chains | 16, balanced | 16 of 622 to 623 (9,953 flip-flops, 70 of them spares), flushed on the final netlist | same | 16 of 622 to 623 |
| Four-state reset check | outputs known after reset | 8 runs pass on RTL, synthesized and final netlists, digest efa7dcfd | same | digest efa7dcfd |
| DRC, LVS, routing | clean | 0 markers (57,076 markers of rules that the kit's own cells break too are not judged); connectivity traced from the GDS (no LVS deck in the kit); routing passes | same | 0 markers |
| Coverage, lines and branches | 90% | 100%, 100% | same bench | 100%, 99.8% |
| Mutants, all and control | 85%, 70% | 96.7%, 95% | 96.7%, 95% | 100%, 95% |
| Spare cells | about 1% to 2% of instances, each type within 30 um of every cell | 902 (1.4%) in 52 clusters; every cell within 29.11 um of each type, pin channels included, no cluster without logic (own check) | same | 773, pin channels left out |
| Flip-flops behind a clock gate | (reported) | 7,837 of 9,953, 78.7% (own report) | same | 7,940 of 9,967 |
| Cells | about 50,000 (ceiling 100,000) | 51,356 synthesized, 59,231 placed (fill, taps and decap aside) | same | 51,053 and 61,227 |
| SRAM macros | 11 planned | 9 | 9 | 9 |

Sign-off figures are from `signoff run` (excerpts in `runs/22_mission_grade_signoff.rst`
and `runs/23_fast_grade_signoff.rst`, main figures in `runs/signoff.csv` under
`tlsrx` and `tlsrx_fast`); the own checks ran on the same build with `make
-k own-checks`, under each grade's constraints where a check reads them. Run
24 (`runs/24_release_1_3_clean_clone.rst`) rebuilt the same layout from a
clean clone of 53929a1 and signed off both grades with the release bars. Release 1.2's
figures are from run 15 on its ECO'd layout (release commit 44c4116). The
design has 4 candidate slots rather than the 8 of the plan: each slot costs
about 2,650 cells, and 4 slots came nearest 50,000 at the first synthesis
(run 01), so the candidate memory needs 3 macros and the design 9 macros in
all.

`runs/layout.png` is the release layout; `runs/spares.png` marks its spare
cells.

Earlier releases rebuild from clean clones of their commits with `make`, and
`make -k signoff SIGNOFF_FLAGS=--release` signs them off: release 1.2 is
commit 44c4116 (runs 14 to 16; make builds its base layers and then the ECO),
release 1.1 commit 66dfaec (runs 12 and 13), release 1.0 commit 2c1ef75 (runs
09 and 10). Each needs a build folder of its own (integration notes,
Rebuilding earlier releases).

What stays open or rests on estimates:

- Memory timing, power and the memories' clock pins rest on the SRAM macros'
  typical-only views, whose delays the functional constraints derate by 10%
  at every corner. They are estimates, and so is the power, whose memory
  share is the views' clock-pin energy and the specification's 16.4 mW.
- The Liberty models carry no on-chip variation derate on their delay arcs:
  the chip derates the delays of each `tlsrx` instance by 5% and leaves its
  timing checks as they are (integration notes, Timing model). `make signoff`
  compares only the slow model under each grade's constraints; the typical
  and fast models were compared outside it on the same build.
- The margins at the faster grade are thin: +15.3 ps of setup at SS
  (`evt_ready` to the event queue's head, within the event port's 500 ps
  budget) and +8.6 ps of hold at FF. Synthesis meets 893 ps with 2 ps to spare
  in its estimate, and small changes of the RTL moved that estimate by up to
  40 ps either way.
- The final layout's spare reach is 29.11 um against the 30 um bound, with
  the stage holding itself to 28 um.
- Two mutants survive sign-off's draw (runs 22 and 23), since the top-level
  testbench does not reach them: a lost carry at bit 28 of the loss
  boundary's prefix adder, which needs a boundary 2^28 bytes ahead, and the
  write-back buffer's `entry_push[1]` stuck at 1. The pipeline unit testbench
  kills both, and a second free slot that never takes the second candidate,
  which survived an earlier draw (verification, Mutants and coverage). A
  mutant in the slot ranks above the sixth would survive every bench, since a
  beat holds at most six candidates.
- The memory clock check binds a checker into the design, which sign-off's
  bench may not, so it runs beside sign-off (`make gate-checks`, in CI). A
  register gate's enable stuck at 1 is seen only where it changes an output.
- The ECO stages ran on release 1.3's sources only with a trial patch (a
  revision change on release 1.2's base); their database read back from DEF
  now gives the base's clock arrivals within 0.01 ps (`make
  eco-readback-check`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `tlsrx.sv` is the top |
| `tb/` | Top-level self-checking testbench, simulation models of the SRAM macros, the clock gate and the ties, `tb/pending` |
| `eco/` | A metal-only change's patch and its gates on spares, when one is under way; empty in release 1.3 |
| `tests/` | Generated cases (`tests/cases`, from `model/gen_cases.py`), unit benches, own check benches, the memory clock checker, the formal proofs of the write-back buffer and of the tag checker's fold |
| `model/` | Reference model of the slice and the case generator |
| `protocol/` | Murphi models of the resynchronization protocol and the context pipeline |
| `constraints/` | SDC by mode and speed grade: `tlsrx_func.sdc` (943 ps) and `tlsrx_fast_func.sdc` (893 ps), both reading `tlsrx_func_common.sdc`, and `tlsrx_shift.sdc` |
| `kit/` | Set-up script that makes the seven-layer kit at build time |
| `flow/` | Layout scripts, one a stage, and their make rules |
| `tools/` | Commands of the synthesis, layout, simulation and equivalence tools, the synthesis script, versions |
| `scripts/` | Own checks of what sign-off does not measure |
| `signoff/` | Sign-off configurations of the two grades (`tlsrx.toml`, `tlsrx_fast.toml`) and their shared layout part, locked limits, and `signoff/pending` when an item is open; `design_fast.json` beside `design.json` is generated from it by `scripts/grade_design.py` (`make design-files`) |
| `doc/` | Specification, interface, unit boundaries, protocol models, design review, verification, integration notes |
| `runs/` | Table of runs, a record of each run that decided something, report excerpts, the layout picture |

## Building

`make` builds every result from the committed files into `build/`: the
seven-layer kit, synthesis at 893 ps, the layout stages, the back end, GDS
and hand-off views (`build/backend`). A stage is redone when the content of
its inputs changes. `make test` is what CI runs (`bash .ci/run` installs what
it needs and calls it; from a clean clone with an empty HOME it gave
10 passed, 0 failed in 18 minutes at 4 threads on commit 53929a1, beside a
whole sign-off run on the same machine). `make formal` proves the write-back buffer's bound and the tag
checker's idle stage in `PHASE_FOLD`, and `make gate-checks` checks memory
clocks against accesses; both run in CI. `make -k signoff` runs the whole
sign-off of each grade, one after the other, and the own checks on the build,
outside CI, and goes on with the own checks when one fails;
`SIGNOFF_FLAGS=--release` applies the release bars. `make signoff-grade
GRADE=tlsrx_fast` signs off one grade with its own checks. `make
eco-readback-check` reads the final DEF back as an ECO would and compares
the clock arrivals; `make eco` runs a metal-only change when `eco/` holds one
(integration notes, Metal-only changes). `make correlate
CORRELATE_SIGNOFF=DIR` times a sign-off run's worst endpoints with the
flow's extraction. `make model` runs the protocol models, outside CI. Every
layout stage runs on eight threads whatever `THREADS` is, so that a rebuild
gives the same layout.

The project needs the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, OpenROAD, KLayout, Verilator, Yosys with SBY,
ABC and Z3 (for `make formal`), ImageMagick (for the picture in `runs/`), the Debian package
`rumur` (for `make model`), Python with `cryptography`, the four tools named in
`tools/README.rst` (synthesis, place and route, simulation, equivalence), and the
`signoff` command, which is the project's sign-off: only its verdict SIGNOFF PASS
counts as signed off.
