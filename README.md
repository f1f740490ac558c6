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

## Status

Not signed off. The latest whole sign-off (run 06, commit fbf3112) passed 27
checks and failed one: setup slack at SS by 3.4 ps on one endpoint of the
candidate tracker's one-cycle slot loop. The ECO now gives the end flip-flops
of such paths their SLVT twins, and the slack check alone on that layout
(run 07, commit dfe69f5) passes: setup +7.7 ps, hold +6.0 ps. A whole run on
that layout has not been made, so DRC, LVS, routing and the rest stand as of
run 06. `signoff/pending` and `tb/pending` hold no rows. The RTL is frozen at
commit 08187c3: from there on an RTL change needs a reason from a report, a
review finding or a failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_core` period, setup at SS | 943 ps, slack >= 0 | +7.7 ps (run 06: -3.4 ps on 1 endpoint) | 07 |
| Hold at FF / TT / SS | >= 0 | +6.0 / +13.3 / +23.4 ps | 07 |
| `clk_cfg` period | 1,886 ps | met (in the setup figure above) | 05 |
| Scan shift | 10 ns | +5,277 ps setup at SS | 05 |
| Insertion delay `clk_core` / `clk_cfg` | 350 / 420 ps | 294.7 / 262.9 ps (own check, latest pin) | 05 |
| Skew | 80 ps | 45.6 ps `clk_core`, 3.2 ps `clk_cfg` (own check); 23.6 ps (sign-off) | 05 |
| Port budgets, driver, load | as locked | sdc and clocks checks pass | 05 |
| SLVT share | <= 28% | 14.8% of instances | 05 |
| Outline | 1.6:1 | 281.344 x 175.840 um die, 1.600:1 | 05 |
| Utilization | 48% | 46.2% (cells, taps and macros over the core) | 05 |
| Grid tracks M7 / M6 | <= 35% / 20% | 20.0% / 11.4% | 05 |
| Static IR drop | <= 3% per rail | 0.54% | 05 |
| Pass-through | <= 9 cycles | 6 cycles | 05 |
| Throughput, 64-byte segments | 1 beat a cycle | 1.0 beat a cycle | 05 |
| M8, M9, V7, V8 shapes in the GDS | none | none (own check) | 05 |
| Abstract in a seven-layer database | loads unchanged | loads unchanged (own check) | 05 |
| Scan chains | 16, balanced | 16 of 619 to 620, flushed on the final netlist | 05 |
| DRC, LVS, routing | clean | 0 markers, LVS and routing pass | 05 |
| Coverage, lines and branches | 90% | 100%, 99.8% | 06 |
| Mutants, all and control | 85%, 70% | 90%, 85% | 06 |
| Cells | about 50,000 (ceiling 100,000) | 58,536 synthesized with 4 slots | 05 |

Figures of runs 05 and 06 are from `signoff run` on commits d66a598 and
fbf3112 (excerpts in `runs/05_first_signoff.rst` and
`runs/06_second_signoff.rst`, main figures in `runs/signoff.csv`); the own
checks' figures are from the build of run 05, whose layout run 06 shares but
for four resized cells. Memory timing and power rest on the macros' typical-only views and are
estimates. The design is flat, so there is no hierarchy to time flat.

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
it). `make signoff` runs the whole sign-off and the own checks, outside CI.
`make model` runs the protocol models, outside CI.

The project needs the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, OpenROAD, KLayout, Verilator, the Debian package
`rumur` (for `make model`), Python with `cryptography`, the four tools named in
`tools/README.rst` (synthesis, place and route, simulation, equivalence), and the
`signoff` command, which is the project's sign-off: only its verdict SIGNOFF PASS
counts as signed off.
