Whole sign-off of release 1.1's layout
======================================

``signoff run signoff/tlsrx.toml -j 8 --record --out build/signoff/run12`` on
the layout of commit 09c1201: the slot loop's registers back on the free clock
(commits bf6dfbc and ddca335), each scan chain ordered by clock branch, and the
outline derived again (42,130 um2 core). It took 33 minutes and wrote
``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed, 736 s
   PASS  power        3 of 3 items passed
   PASS  gatesim      24 of 24 items passed, 1508 s
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=50744 die_area_um2=45746 core_area_um2=42130 cell_area_um2=8901.3
     power_mw=34.644 period_ns=0.943 setup_slack_ns=0.008577 hold_slack_ns=0.011713
   SIGNOFF PASS tlsrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power in the workload run at TT, with the memories' 16.4 mW for IR counted in
each, by ``scripts/power_table.py`` on each run's ``power/instances.tsv``:

.. list-table::
   :header-rows: 1

   * - Category
     - Run 09 (release 1.0)
     - Run 11
     - Run 12 (release 1.1)
   * - SRAM macros (clock pins)
     - 27.21 mW
     - 6.96 mW
     - 6.96 mW
   * - Flip-flops and clock gates
     - 10.69 mW
     - 5.33 mW
     - 5.50 mW
   * - Combinational cells
     - 4.57 mW
     - 3.84 mW
     - 3.65 mW
   * - Clock tree
     - 4.34 mW
     - 2.13 mW
     - 2.13 mW
   * - Instances in all
     - 46.80 mW
     - 18.25 mW
     - 18.24 mW
   * - With the memories' 16.4 mW (sign-off's figure)
     - 63.20 mW
     - 34.65 mW
     - 34.64 mW

By unit, the memories counted with their unit and cells that the layout added
counted at the top level:

.. list-table::
   :header-rows: 1

   * - Unit
     - Run 09
     - Run 12
   * - Front end (5 memories)
     - 19.54 mW
     - 8.11 mW
   * - Key store (4 memories)
     - 11.95 mW
     - 0.54 mW
   * - Top level (clock tree, repair and port cells)
     - 7.13 mW
     - 4.51 mW
   * - Egress buffer
     - 2.60 mW
     - 0.75 mW
   * - Candidate tracker
     - 2.45 mW
     - 2.20 mW
   * - Resume marker (egress buffer aside)
     - 0.96 mW
     - 0.74 mW
   * - Header search
     - 0.91 mW
     - 0.92 mW
   * - Event queue
     - 0.60 mW
     - 0.04 mW
   * - Configuration registers
     - 0.41 mW
     - 0.19 mW
   * - Tag checker, AES engine, divider
     - 0.23 mW
     - 0.22 mW

The memories' clock pins fell most, because the key store's four macros are
no longer clocked in a workload that never reads them, and the front end's five
are clocked in 39.4% of the cycles (``make gate-checks``). The gated flip-flops
load only with their bank, so sequential power fell by half, and the clock tree
drives fewer leaves on the free clock.

Flip-flops behind a clock gate, by ``make signoff-gating`` on the synthesized
and final netlists of release 1.0 (commit 0c64b77's build) and of this build:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Gated, 1.0
     - Gated, 1.1
   * - Front end
     - 2,520
     - 0
     - 2,469
   * - Egress buffer
     - 1,843
     - 0
     - 1,832
   * - Candidate tracker
     - 1,315
     - 0
     - 219
   * - Resume marker (egress buffer aside)
     - 476
     - 0
     - 474
   * - Event queue
     - 442
     - 0
     - 432
   * - Configuration registers
     - 476
     - 0
     - 189
   * - Header search
     - 428
     - 0
     - 0
   * - Tag checker
     - 1,990
     - 1,926
     - 1,926
   * - AES engine
     - 401
     - 399
     - 399
   * - Key store, divider, top
     - 23
     - 0
     - 0
   * - All
     - 9,914
     - 2,325 (23.5%)
     - 7,940 (80.1%)

Cells that the layout's steps added, by ``scripts/repair_cells.py`` on each
final DEF and their power by ``scripts/power_table.py``:

.. list-table::
   :header-rows: 1

   * - Origin
     - Run 09 (release 1.0)
     - Run 11
     - Run 12 (release 1.1)
   * - Synthesis
     - 56,239
     - 47,913
     - 48,796
   * - ``rebuffer`` (placement and timing repair)
     - 7,501, 1.77 mW
     - 6,479, 1.38 mW
     - 6,658, 1.34 mW
   * - ``remap`` (logic rebuilt in placement)
     - 2,880, 0.16 mW
     - 3,047, 0.23 mW
     - 2,065, 0.10 mW
   * - ``hold`` (hold repair)
     - 1,578, 0.14 mW
     - 6,245, 0.37 mW
     - 1,590, 0.26 mW
   * - Clock tree, memory clock, port and scan-enable buffers
     - 1,417
     - 1,433
     - 1,401

The hold cells came back to release 1.0's count once each chain kept the
flip-flops of one gate together; stitched by location, run 11's layout needed
6,245, mostly on scan inputs. In release 1.0's layout, the ingress inputs
missed hold by up to 9 ps at FF before repair and took about 170 of them, and
the scan-in ports 14; the rest come from the repair's 10 ps margin at global
route and the ECO's 12 ps, which stand on
the correlation of runs 08 and 09 (hold read up to 6.7 ps better in the flow
than in sign-off). The remap cells are logic that placement rebuilt: synthesis
still estimates the slot loop 270 ps short of 943 ps and so builds the whole
netlist for a clock it can reach, about 1.2 ns, and the rebuffer cells are
mostly the same timing repair and long wires. Taking the enables of whole
words off their multiplexers removed the largest fan-outs that release 1.0's
rebuffer trees served (the write-back buffer's select, the pending word's
and the S2 and S3 valids), and 843 rebuffer cells with them. The slot loop's
RTL is unchanged, so that cause stays.

``make correlate CORRELATE_SIGNOFF=build/signoff/run12`` repeated the
correlation of runs 08 and 09 on this layout, over sign-off's 50 worst
endpoints of each kind: setup read 8.6 ps worse in the flow on average (sigma
1.2 ps, -10.7 to -1.6 ps), and hold 0.6 ps better (sigma 0.6 ps, -0.4 to
+3.2 ps), with the same figures from the router's extraction, with the kit's
via resistances and from the SPEF. The ECO's margins of 0 ps setup and 12 ps
hold therefore stand on the gated layout too.

The worst paths of each clock, with every setup check at SS and every hold
check at FF, the corners where they bind:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Clock, check
     - Slack
     - Path, and what limits it
   * - ``clk_core`` setup, SS
     - +8.6 ps
     - ``apply_op[1]`` to ``live[354]`` in the tracker: the slot loop, one
       cycle of prediction compare and slot update in frozen RTL
   * - ``clk_core`` hold, FF
     - +11.7 ps
     - Scan links, such as ``s4_seq[1]`` to ``s4_seq[2]/SI`` in the resume
       marker: the ECO's 12 ps hold margin
   * - ``clk_core`` output, SS
     - +139.9 ps
     - Event queue to ``evt_data[63]``, against the event port's budget
   * - ``clk_core`` clock gate enable, SS
     - +11.4 ps
     - ``evt_ready`` to event queue entry 1's gate: the port's 500 ps budget
       and the gate's setup
   * - ``clk_shift`` setup, SS
     - +5,264.6 ps
     - ``axi_araddr[11]`` to ``axi_rdata[20]`` in shift mode
   * - ``clk_shift`` hold, FF
     - +11.7 ps
     - Scan links, as in functional mode

The notes of the run say what it left out or estimated: the DRC deck ran on 96 of the die's 476
windows, and 56,768 markers of 13 rules that the kit's own blocks break too
were not judged. ASAP7 has no LVS deck, so the GDS's metal and vias were
traced to the cells' pins and no device was extracted. Paths through the SRAM
macros, their power and the IR drop (0.39%) rest on the macros' typical-only
views, and the activity comes from a run without cell delays, so glitch power
is left out. The equivalence check compared the netlists with ``scan_en`` at
0. The mutant draw caught 30 of 30 over all modules and 19 of 20 in control
logic, and set aside 97 control mutants that change only a memory's idle pins;
the survivor is the write-back buffer's ``entry_push[1]`` stuck at 1, which the
pipeline unit testbench catches (Verification, Clock gating).
