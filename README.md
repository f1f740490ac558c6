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
1.06 GHz, with 9 SRAM macros and about 51,000 synthesized cells.

![placed and routed layout](runs/layout.png)

## Release 1.2

Release 1.2 adds spare cells and a metal-programmable revision to the base
layers, and then makes one functional change in metal only. Bit 2 of
`CMD_STATUS` (`not_searching`) tells firmware whether a refused resume command
found its flow out of `SEARCH` or found no held chain at its position, and
`ID` reads 0x544C5303, whose low byte is the metal revision (interface,
Registers). The base layers (run 14) read 0x544C5302 and carry 45 clusters of
spare cells on a 24 um grid, 773 cells in all with 53 scan flip-flops, and a
tie of each level for every revision bit (specification, Spare cells and
ECOs). The change is an ECO on the base's routed database: the patch
(`eco/release_1_2.patch` for the RTL and tests, `eco/patch.tcl` for its gates)
takes 15 spare gates and one spare flip-flop and moves revision bit 0 to its
high tie, with no instance added, moved, resized or removed. It changes the
masks of M1 to M5 and V1 to V4; every base layer and M6, M7, V5 and V6 stay as
they are, which sign-off's `[frozen]` check holds.

Release 1.2 is commit 44c4116, signed off from a clean clone with the release
bars (run 16: SIGNOFF PASS, 30 passed, frozen and record among them). Its
ECO'd layout is that of commit 7c1c725, whose whole sign-off with `--record`
(run 15) gave SIGNOFF PASS with 29 passed. The base layers are the layout of
commit 0f44cce, signed off on their own in run 14 (SIGNOFF PASS, 28 passed). Nothing is pending: there is no
`signoff/pending`, and `tb/pending` is empty.

| Target | Limit | Release 1.2 (ECO, run 15) | Base layers (run 14) | Release 1.1 (run 12) |
|---|---|---|---|---|
| Power, workload at TT | <= 50.0 mW (goal in `signoff/tlsrx_layout.toml`) | 34.8 mW | 34.8 mW | 34.6 mW |
| `clk_core` period, setup at SS | 943 ps, slack >= 0 | +3.2 ps | +3.8 ps | +8.6 ps |
| Hold at FF | >= 0 | +11.1 ps | +11.1 ps | +11.7 ps |
| `clk_cfg` period | 1,886 ps | met (in the setup figure above) | met | met |
| Scan shift | 10 ns | +5,282.6 ps setup at SS, +11.1 ps hold at FF | +5,306.2 ps, +11.1 ps | +5,264.6 ps, +11.7 ps |
| Insertion delay `clk_core` / `clk_cfg` | 350 / 420 ps | 320.2 / 318.1 ps (own check) | 314.6 / 313.3 ps | 305.2 / 299.2 ps |
| Skew `clk_core` / `clk_cfg` | 80 ps | 32.8 / 16.7 ps (own check) | 33.1 / 16.7 ps | 27.1 / 4.8 ps |
| Clock slew, every tree pin | <= 100 ps (both modes' constraints) | 76.8 ps at SS (own check, both modes, three corners) | 75.2 ps | 82.7 ps |
| SLVT share | <= 28% | 18.9% of instances | 18.9% | 16.6% |
| Outline | 1.6:1, die <= 47,700 um2 | 270.544 x 169.090 um, 1.600:1, 45,746 um2 | same | same |
| Utilization | 48% (band 47.5% to 48.5%) | 48.35% | 48.35% | 48.18% |
| Grid tracks M7 / M6 | <= 35% / 20% | 20.1% / 11.4% | 20.1% / 11.4% | 20.1% / 11.4% |
| Static IR drop | <= 3% per rail | 0.35% (estimate) | 0.35% | 0.39% |
| Pass-through | <= 9 cycles | 6 cycles | 6 cycles | 6 cycles |
| Throughput, 64-byte segments | 1 beat a cycle | 1.0 beat a cycle | 1.0 | 1.0 |
| M8, M9, V7, V8 shapes in the GDS | none | none (own check) | none | none |
| Abstract in a seven-layer database | loads unchanged | loads unchanged (own check) | same | same |
| Timing model against the block's timing | within 2 ps | 66 arcs of 16 ports within 2 ps at each corner, once uncertainty and derate are set aside (own check) | slow corner, same | same |
| Scan chains | 16, balanced | 16 of 622 to 623 with the 53 spare flip-flops, flushed on the final netlist | same | 16 of 619 to 620 |
| Four-state reset check | outputs known after reset | 8 runs pass on RTL, synthesized and final netlists, digest efa7dcfd | digest 5bcfac22 | digest 34ef92bb |
| DRC, LVS, routing | clean | 0 markers in 96 of 476 windows (58,561 markers of 13 rules that the kit's own cells break too are not judged); connectivity traced from the GDS to the cells' pins (no LVS deck in the kit); routing passes | same, 58,543 stock markers | 0 in 96 of 476 windows |
| Coverage, lines and branches | 90% | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% |
| Mutants, all and control | 85%, 70% | 100%, 95% | 100%, 95% | 100%, 95% |
| Base layers unchanged by the ECO | metal only; M6, M7 and their vias unchanged | frozen check: 0 changes in base layers, ports, pins, outline, V5, M6, V6, M7; M1 to M5 and V1 to V4 change | | |
| Spare cells | about 1% to 2% of instances, each type within reach | 16 used, 757 left | 773 (1.2%), every cell within 28.4 um of each type outside the pin channels | none |
| Flip-flops behind a clock gate | (reported) | 7,940 of 9,967, 79.7% (own report) | same | 7,940 of 9,914, 80.1% |
| Cells | about 50,000 (ceiling 100,000) | 51,053 synthesized, 61,227 placed (fill, taps and decap aside) | 50,333 and 61,227 | 50,744 and 60,501 |
| SRAM macros | 11 planned | 9 | 9 | 9 |

The figures of runs 14 and 15 are from `signoff run` (excerpts in
`runs/14_base_layers_signoff.rst` and `runs/15_eco_signoff.rst`, main figures in
`runs/signoff.csv` under `tlsrx_base` and `tlsrx`) and from `make signoff`'s
own checks on the same builds; run 16 (`runs/16_release_1_2_clean_clone.rst`)
rebuilt the same base and ECO'd layouts from a clean clone of 44c4116 and gave
the same figures under the release bars. Later commits change run records,
documents and two comments in the spares and ECO stages, after which a rebuild
gave the same placed and final DEF. Release 1.1's are from run 12 on the layout of
commit 09c1201 (release commit 66dfaec). The design has 4 candidate slots
rather than the 8 of the plan: each slot costs about 2,650 cells, and 4 slots
came nearest 50,000 at the first synthesis (run 01), so the candidate memory
needs 3 macros and the design 9 macros in all.

`runs/spares.png` marks the spare cells on the ECO'd layout, red where unused
and green where the patch took them.

Earlier releases rebuild from clean clones of their commits with `make`, and
`make -k signoff SIGNOFF_FLAGS=--release` signs them off: release 1.1 is commit
66dfaec (runs 12 and 13), release 1.0 commit 2c1ef75 (runs 09 and 10). Their
outlines or netlists differ from release 1.2's, so each needs a build folder of
its own.

What stays open or rests on estimates:

- Memory timing, power and the memories' clock pins rest on the SRAM macros'
  typical-only views, whose delays the functional constraints derate by 10%
  at every corner. They are estimates, and so is the power, whose memory
  share is the views' clock-pin energy and the specification's 16.4 mW.
- The Liberty models carry no on-chip variation derate on their delay arcs:
  the chip derates the delays of each `tlsrx` instance by 5% and leaves its
  timing checks as they are (Integration notes, Timing model). `make signoff`
  compares only the slow model; the typical and fast models were compared
  outside it on the same build and agree as well.
- The ECO's database is read back from DEF, and the flow's own extraction
  then gives the vias at the clock port more resistance than in the base's
  database: the own clock checks and the timing models of release 1.2 read
  about 6 ps later clock arrivals than the base's (320.2 against 314.6 ps),
  with the same wires. Sign-off extracts both layouts from their DEF.
- The patch was written by hand from the RTL difference, and four of its
  signals were found in the base by random simulation over 512 patterns;
  only sign-off's equivalence and RTL checks prove it. The spare spread leaves
  out the 231 cells in the pin channels, up to about 100 um from a spare.
- One control mutant survives in sign-off's draw, the write-back buffer's
  `entry_push[1]` stuck at 1. The top-level testbench does not reach it; the
  pipeline unit testbench does, and fails on it. Release 1.0's surviving
  drain mutant is proved equivalent (`make formal`).
- The memory clock check binds a checker into the design, which sign-off's
  bench may not, so it runs beside sign-off (`make gate-checks`, in CI on the
  base's RTL; on release 1.2's RTL it passed once outside CI, as did `make
  formal`). A register gate's enable stuck at 1 is seen only where it
  changes an output.
- 6,391 rebuffer and 2,648 remap cells remain from the layout's repairs.
  Synthesis still builds the netlist for a clock it cannot reach, since its
  estimate of the slot loop misses 943 ps by 270 ps. The loop's RTL is
  unchanged.
- One branch stays uncovered, the tag checker's wait in `PHASE_FOLD`, which
  cannot be reached.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `tlsrx.sv` is the top |
| `tb/` | Top-level self-checking testbench, simulation models of the SRAM macros, the clock gate and the ties, `tb/pending` |
| `eco/` | The metal-only change of release 1.2: the RTL and test patch, and the patch's gates on spares |
| `tests/` | Generated cases (`tests/cases`, from `model/gen_cases.py`), unit benches, own check benches, the memory clock checker, the formal proof of the write-back buffer |
| `model/` | Reference model of the slice and the case generator |
| `protocol/` | Murphi models of the resynchronization protocol and the context pipeline |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `kit/` | Set-up script that makes the seven-layer kit at build time |
| `flow/` | Layout scripts, one a stage, and their make rules |
| `tools/` | Commands of the synthesis, layout, simulation and equivalence tools, the synthesis script, versions |
| `scripts/` | Own checks of what sign-off does not measure |
| `signoff/` | Sign-off configurations (`tlsrx.toml` the release, `tlsrx_base.toml` the base layers), locked limits, and `signoff/pending` when an item is open |
| `doc/` | Specification, interface, unit boundaries, protocol models, design review, verification, integration notes |
| `runs/` | Table of runs, a record of each run that decided something, report excerpts, the layout picture |

## Building

`make` builds every result from the committed files into `build/`: the
seven-layer kit, synthesis, the layout stages of the base layers, their back
end, GDS and views (`build/backend`), then the ECO: the patched sources and
their synthesis, the patch on spares, its routing, and the release's GDS and
hand-off views (`build/eco/backend`). A stage is redone when the content of
its inputs changes. `make test` is what CI runs (`bash .ci/run` installs what
it needs and calls it; from a clean clone with an empty HOME it gave 9
passed, 0 failed in 18 minutes at 4 threads on commit 44c4116). `make formal` proves the
write-back buffer's bound and `make gate-checks` checks memory clocks against
accesses; both run in CI on the base's RTL. `make -k signoff` runs the whole
sign-off of the release and the own checks on its build, outside CI, and goes
on with the own checks when one fails; `SIGNOFF_FLAGS=--release` applies the
release bars. `make signoff-base` does the same for the base layers. `make
correlate CORRELATE_SIGNOFF=DIR` times a sign-off run's worst endpoints with
the flow's extraction. `make model` runs the protocol models, outside CI.
Every layout stage runs on eight threads whatever `THREADS` is, so that a
rebuild gives the same layout.

The project needs the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, OpenROAD, KLayout, Verilator, Yosys with SBY,
ABC and Z3 (for `make formal`), ImageMagick (for the picture in `runs/`), the Debian package
`rumur` (for `make model`), Python with `cryptography`, the four tools named in
`tools/README.rst` (synthesis, place and route, simulation, equivalence), and the
`signoff` command, which is the project's sign-off: only its verdict SIGNOFF PASS
counts as signed off.
