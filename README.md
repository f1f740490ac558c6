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
1.06 GHz, with 9 SRAM macros and about 59,000 synthesized cells.

![placed and routed layout](runs/layout.png)

## Release 1.0

Release 1.0 is commit 2c1ef75, and it is signed off. `make -k signoff
SIGNOFF_FLAGS=--release` from a clean clone of that commit into an empty build
folder (run 10) rebuilt the kit, synthesis, layout and views, gave SIGNOFF PASS
under the release bars with 29 checks passed and none failed, and passed every
own check. Its final DEF is the same as that of run 09, the whole sign-off with
`--record` in the working checkout, which also gave SIGNOFF PASS. Later commits
change run records and documents, and move one procedure of the correlation
script out of the layout's loader; a rebuild after that gave the same final
DEF. `signoff/pending` and `tb/pending` hold
no rows. The RTL is frozen at commit 08187c3: from there on an RTL change needs
a reason from a report, a review finding or a failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_core` period, setup at SS | 943 ps, slack >= 0 | +15.1 ps | 09 |
| Hold at FF / TT / SS | >= 0 | +7.5 / +19.0 / +31.0 ps | 09 |
| `clk_cfg` period | 1,886 ps | met (in the setup figure above) | 09 |
| Scan shift | 10 ns | +5,306 ps setup at SS, +8.1 ps hold at FF | 09 |
| Insertion delay `clk_core` / `clk_cfg` | 350 / 420 ps | 291.3 / 267.4 ps (own check, latest pin) | 09 |
| Skew | 80 ps | 35.0 ps `clk_core`, 5.4 ps `clk_cfg` (own check); 14.7 ps (sign-off) | 09 |
| Port budgets, driver, load | as locked | sdc and clocks checks pass | 09 |
| SLVT share | <= 28% | 15.6% of instances | 09 |
| Outline | 1.6:1, die <= 47,700 um2 | 276.160 x 172.600 um, 1.600:1, 47,665 um2 | 09 |
| Utilization | 48% (band 47.5% to 48.5%) | 48.05% (cells, taps and macros over the core) | 09 |
| Grid tracks M7 / M6 | <= 35% / 20% | 20.2% / 11.6% | 09 |
| Static IR drop | <= 3% per rail | 0.48% (estimate: the memories' power is not from a view) | 09 |
| Power, workload at TT | estimate | 63.2 mW, of which 43.6 mW in the SRAM macros | 09 |
| Pass-through | <= 9 cycles | 6 cycles | 09 |
| Throughput, 64-byte segments | 1 beat a cycle | 1.0 beat a cycle | 09 |
| M8, M9, V7, V8 shapes in the GDS | none | none (own check) | 09 |
| Abstract in a seven-layer database | loads unchanged | loads unchanged (own check) | 09 |
| Timing model against the block's timing | within 2 ps | 66 arcs of 16 ports within 2 ps, once uncertainty and derate are set aside (own check, slow corner) | 09 |
| Scan chains | 16, balanced | 16 of 619 to 620, flushed on the final netlist | 09 |
| Four-state reset check | outputs known after reset | 8 runs pass on RTL, synthesized and final netlists | 09 |
| DRC, LVS, routing | clean | 0 markers in the 101 of 504 windows that the deck ran on (52,456 markers of 14 rules that the kit's own cells break too are not judged); connectivity traced from the GDS to the cells' pins, with no devices extracted (the kit has no LVS deck); routing passes | 09 |
| Coverage, lines and branches | 90% | 100%, 99.8% | 09 |
| Mutants, all and control | 85%, 70% | 100%, 95% | 09 |
| Cells | about 50,000 (ceiling 100,000) | 58,536 synthesized, 69,606 placed with the tree, repair, taps | 09 |
| SRAM macros | 11 planned | 9 | 09 |

Figures of run 09 come from `signoff run` on the layout of commit 0ff1c79
(excerpts in `runs/09_release_signoff.rst`, main figures in
`runs/signoff.csv`), and run 10 on commit 2c1ef75 gave the same figures from
the same layout (`runs/10_release_clean_clone.rst`). The own checks' figures
are from `make signoff` on both builds. The design has 4 candidate slots rather than the 8 of the plan: each slot costs about 2,650
cells, and 4 slots came nearest 50,000 at the first synthesis (run 01), so the
candidate memory needs 3 macros and the design 9 macros in all. The front end
and the resume marker are still about twice their planned cells, so the
design is 58,536 cells rather than 50,000.

What stays open or rests on estimates:

- Memory timing, power and the memories' clock pins rest on the SRAM macros'
  typical-only views, whose delays the functional constraints derate by 10%
  at every corner. They are estimates.
- The Liberty models carry no on-chip variation derate on their delay arcs:
  the chip derates the delays of each `tlsrx` instance by 5% and leaves its
  timing checks as they are (Integration notes, Timing model). `make signoff`
  compares only the slow model; the typical and fast models were compared once,
  outside it, on the build of run 09 and agree as well.
- One control mutant survives, the write-back buffer's shift on a drain. The
  argument that no run can reach it is in the verification document (Mutants
  and coverage), and no model run confirms it. One branch stays uncovered, the
  tag checker's wait in `PHASE_FOLD`, which cannot be reached.
- The own clock-slew check is N/A: the constraints set no slew limit on clock
  paths (largest 77.2 ps at SS). Sign-off's electrical check passes.
- Hold at FF has 7.5 ps of margin. The ECO's margins rest on the correlation
  of two layouts (runs 08 and 09), where the flow read hold at most 6.7 ps
  better than sign-off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `tlsrx.sv` is the top |
| `tb/` | Top-level self-checking testbench, simulation models of the SRAM macros and the clock gate, `tb/pending` |
| `tests/` | Generated cases (`tests/cases`, from `model/gen_cases.py`), unit benches, own check benches |
| `model/` | Reference model of the slice and the case generator |
| `protocol/` | Murphi models of the resynchronization protocol and the context pipeline |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `kit/` | Set-up script that makes the seven-layer kit at build time |
| `flow/` | Layout scripts, one a stage, and their make rules |
| `tools/` | Commands of the synthesis, layout, simulation and equivalence tools, the synthesis script, versions |
| `scripts/` | Own checks of what sign-off does not measure |
| `signoff/` | Sign-off configuration, locked limits, `signoff/pending` |
| `doc/` | Specification, interface, unit boundaries, protocol models, design review, verification, integration notes |
| `runs/` | Table of runs, a record of each run that decided something, report excerpts, the layout picture |

## Building

`make` builds every result from the committed files into `build/`: the
seven-layer kit, synthesis, the layout stages, the back end, the GDS and the
hand-off views. A stage is redone when the content of its inputs changes.
`make test` is what CI runs (`bash .ci/run` installs what it needs and calls
it; from a clean clone with an empty HOME it gave 6 passed, 0 failed in 12
minutes at 4 threads on commits 2c1ef75 and d616f30). `make -k signoff` runs the whole
sign-off and the own checks, outside CI, and goes on with the own checks when
one fails; `SIGNOFF_FLAGS=--release` applies the release bars. `make
correlate CORRELATE_SIGNOFF=DIR` times a sign-off run's worst endpoints with
the flow's extraction. `make model` runs the protocol models, outside CI.
Every layout stage runs on eight threads whatever `THREADS` is, so that a
rebuild gives the same layout.

The project needs the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, OpenROAD, KLayout, Verilator, the Debian package
`rumur` (for `make model`), Python with `cryptography`, the four tools named in
`tools/README.rst` (synthesis, place and route, simulation, equivalence), and the
`signoff` command, which is the project's sign-off: only its verdict SIGNOFF PASS
counts as signed off.
