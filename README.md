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

## Release 1.1

Release 1.1 cuts the power in the workload run from 63.2 mW to 34.6 mW and
keeps every target of release 1.0. Each SRAM macro is clocked through a clock
gate enabled by that cycle's access, and 30 register banks load through clock
gates in place of their hold multiplexers (specification, Power). The function
and the ports do not change: the top-level testbench and its cases are those of
release 1.0, and the four-state reset check gives the same digest of every
output. Release 1.1 is commit 66dfaec, signed off from a clean clone with the
release bars (run 13: SIGNOFF PASS, 29 passed). Its layout is that of commit
09c1201, whose whole
sign-off with `--record` (run 12) gave SIGNOFF PASS. Nothing is pending:
`tb/pending` is empty and there is no `signoff/pending`.

| Target | Limit | Release 1.1 | Release 1.0 |
|---|---|---|---|
| Power, workload at TT | <= 50.0 mW (goal in `signoff/tlsrx.toml`) | 34.6 mW | 63.2 mW |
| `clk_core` period, setup at SS | 943 ps, slack >= 0 | +8.6 ps | +15.1 ps |
| Hold at FF / TT / SS | >= 0 | +11.7 / +19.6 / +29.1 ps | +7.5 / +19.0 / +31.0 ps |
| `clk_cfg` period | 1,886 ps | met (in the setup figure above) | met |
| Scan shift | 10 ns | +5,264.6 ps setup at SS, +11.7 ps hold at FF | +5,306 ps setup, +8.1 ps hold |
| Insertion delay `clk_core` / `clk_cfg` | 350 / 420 ps | 305.2 / 299.2 ps (own check) | 291.3 / 267.4 ps |
| Skew `clk_core` / `clk_cfg` | 80 ps | 27.1 / 4.8 ps (own check) | 35.0 / 5.4 ps |
| Clock slew, every tree pin | <= 100 ps (both modes' constraints) | 82.7 ps at SS (own check, both modes, three corners) | not limited (77.2 ps) |
| SLVT share | <= 28% | 16.6% of instances | 15.6% |
| Outline | 1.6:1, die <= 47,700 um2 | 270.544 x 169.090 um, 1.600:1, 45,746 um2 | 276.160 x 172.600 um, 47,665 um2 |
| Utilization | 48% (band 47.5% to 48.5%) | 48.18% | 48.05% |
| Grid tracks M7 / M6 | <= 35% / 20% | 20.1% / 11.4% | 20.2% / 11.6% |
| Static IR drop | <= 3% per rail | 0.39% (estimate) | 0.48% |
| Pass-through | <= 9 cycles | 6 cycles | 6 cycles |
| Throughput, 64-byte segments | 1 beat a cycle | 1.0 beat a cycle | 1.0 |
| M8, M9, V7, V8 shapes in the GDS | none | none (own check) | none |
| Abstract in a seven-layer database | loads unchanged | loads unchanged (own check) | same |
| Timing model against the block's timing | within 2 ps | 66 arcs of 16 ports within 2 ps at each corner, once uncertainty and derate are set aside (own check) | slow corner checked |
| Scan chains | 16, balanced | 16 of 619 to 620, ordered by clock branch, flushed on the final netlist | 16 of 619 to 620 |
| Four-state reset check | outputs known after reset | 8 runs pass on RTL, synthesized and final netlists, digest 34ef92bb | same digest |
| DRC, LVS, routing | clean | 0 markers in the 96 of 476 windows that the deck ran on (56,768 markers of 13 rules that the kit's own cells break too are not judged); connectivity traced from the GDS to the cells' pins, with no devices extracted (the kit has no LVS deck); routing passes | 0 markers in 101 of 504 windows |
| Coverage, lines and branches | 90% | 100%, 99.8% | 100%, 99.8% |
| Mutants, all and control | 85%, 70% | 100%, 95% | 100%, 95% |
| Flip-flops behind a clock gate | (reported) | 7,940 of 9,914, 80.1% (own report) | 2,325, 23.5% |
| Memory access duty, workload | (reported) | 39.4% front end, 0% key store (own check) | memories clocked every cycle |
| Cells | about 50,000 (ceiling 100,000) | 50,744 synthesized, 60,501 placed (fill, taps and decap aside) | 58,536 and 69,606 |
| SRAM macros | 11 planned | 9 | 9 |

Release 1.1's figures are from `signoff run` on the layout of commit 09c1201
(run 12, excerpts in `runs/12_release_1_1_signoff.rst`, main figures in
`runs/signoff.csv`) and from `make signoff`'s own checks on that build; run 13
(`runs/13_release_1_1_clean_clone.rst`) rebuilt the same layout from a clean
clone of 66dfaec and gave the same figures under the release bars. Later
commits change run records and documents only. Release
1.0's are from runs 09 and 10. The power record (`runs/11_clock_gating_signoff.rst`
and `runs/12_release_1_1_signoff.rst`) gives power by category and unit, the
memories' access duties, the share of gated flip-flops by unit and the cells
that the layout's repairs added, before and after. The design has 4 candidate
slots rather than the 8 of the plan: each slot costs about 2,650 cells, and 4
slots came nearest 50,000 at the first synthesis (run 01), so the candidate
memory needs 3 macros and the design 9 macros in all.

Release 1.0 is commit 2c1ef75 (runs 09 and 10). It rebuilds from a clean
clone of that commit with `make`, and `make -k signoff
SIGNOFF_FLAGS=--release` signs it off, as run 10 did. Its outline, RTL and
figures differ from release 1.1's, so its build folder must be a separate one.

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
- One control mutant survives in sign-off's draw, the write-back buffer's
  `entry_push[1]` stuck at 1. The locked top-level testbench does not reach
  it; the pipeline unit testbench does, and fails on it (verification
  document, Clock gating). Release 1.0's surviving drain mutant is proved
  equivalent (`make formal`).
- The memory clock check binds a checker into the design, which sign-off's
  bench may not, so it runs beside sign-off (`make gate-checks`, in CI). A
  register gate's enable stuck at 1 is seen only where it changes an output.
- The slot loop's registers and the configuration data registers stay on the
  free clock (80.1% of flip-flops are gated). The equivalence of the changed
  units with release 1.0 was checked unit by unit during the change, outside
  make; the whole design did not finish.
- 6,658 rebuffer and 2,065 remap cells remain from the layout's repairs.
  Synthesis still builds the netlist for a clock it cannot reach, since its
  estimate of the slot loop misses 943 ps by 270 ps, and placement then
  rebuilds and buffers those paths (run 12). The loop's RTL is unchanged.
- One branch stays uncovered, the tag checker's wait in `PHASE_FOLD`, which
  cannot be reached.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `tlsrx.sv` is the top |
| `tb/` | Top-level self-checking testbench, simulation models of the SRAM macros and the clock gate, `tb/pending` |
| `tests/` | Generated cases (`tests/cases`, from `model/gen_cases.py`), unit benches, own check benches, the memory clock checker, the formal proof of the write-back buffer |
| `model/` | Reference model of the slice and the case generator |
| `protocol/` | Murphi models of the resynchronization protocol and the context pipeline |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `kit/` | Set-up script that makes the seven-layer kit at build time |
| `flow/` | Layout scripts, one a stage, and their make rules |
| `tools/` | Commands of the synthesis, layout, simulation and equivalence tools, the synthesis script, versions |
| `scripts/` | Own checks of what sign-off does not measure |
| `signoff/` | Sign-off configuration, locked limits, and `signoff/pending` when an item is open |
| `doc/` | Specification, interface, unit boundaries, protocol models, design review, verification, integration notes |
| `runs/` | Table of runs, a record of each run that decided something, report excerpts, the layout picture |

## Building

`make` builds every result from the committed files into `build/`: the
seven-layer kit, synthesis, the layout stages, the back end, the GDS and the
hand-off views. A stage is redone when the content of its inputs changes.
`make test` is what CI runs (`bash .ci/run` installs what it needs and calls
it; from a clean clone with an empty HOME it gave 8 passed, 0 failed in 13
minutes at 4 threads on commits 66dfaec and 1ace2f5). `make formal` proves the write-back
buffer's bound and `make gate-checks` checks memory clocks against accesses;
both run in CI. `make -k signoff` runs the whole
sign-off and the own checks, outside CI, and goes on with the own checks when
one fails; `SIGNOFF_FLAGS=--release` applies the release bars. `make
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
