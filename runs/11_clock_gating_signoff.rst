First sign-off with clock gating
================================

``signoff run signoff/tlsrx.toml -j 8 --record --out build/signoff/run11`` on
the layout of commit 2c9688f: the memories and 34 register banks behind clock
gates, the memory gates at the mouths of their pin channels on the clock net
while the tree is built, the outline of 43,117 um2 derived from a trial pass,
and the power goal of 50.0 mW. It took 32 minutes. This layout was not
released: its scan chains were still stitched by location (see run 12).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 774 s
   PASS  power        3 of 3 items passed, 1158 s
   PASS  ir           2 of 2 items passed, 1729 s
   PASS  drc          3 of 3 items passed, 1878 s
   PASS  mutants      2 of 2 items passed, 1914 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: synth_cells=50193 die_area_um2=46775 core_area_um2=43117 cell_area_um2=9281.6
     power_mw=34.65 period_ns=0.943 setup_slack_ns=0.008765 hold_slack_ns=0.007549
   SIGNOFF PASS tlsrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power in the workload run at TT fell from 63.2 mW (run 09) to 34.65 mW, with
the memories' 16.4 mW for IR counted in both. ``scripts/power_table.py`` on
each run's ``power/instances.tsv`` gives the instances' share:

.. list-table::
   :header-rows: 1

   * - Category
     - Run 09
     - Run 11
   * - SRAM macros (clock pins)
     - 27.21 mW
     - 6.96 mW
   * - Flip-flops and clock gates
     - 10.69 mW
     - 5.33 mW
   * - Combinational cells
     - 4.57 mW
     - 3.84 mW
   * - Clock tree
     - 4.34 mW
     - 2.13 mW
   * - Instances in all
     - 46.80 mW
     - 18.25 mW

The worst setup path at SS was ``evt_ready`` to the clock gate of event queue
entry 3 (+8.8 ps). The port has a 500 ps budget, and the gate's clock pin sits
above its subtree, so the enable has the period less the budget, the branch
and the gate's setup. The worst hold path was a scan link into the front end's
S1 registers (+7.5 ps at FF).

Trial layouts before it settled the memory clocks and the slot loop. With each
memory's gate fed from a leaf net after the tree, as release 1.0 fed its two
channel buffers, the memories were clocked at up to 364 ps (limit 350 ps) and
84.5 ps after the earliest register (limit 80 ps): a gate is slower than a
buffer. A gate of drive 4 driving the channel alone gave 358 ps and a slew of
117 ps; feeding the channel from one tree level higher broke the 100 ps clock
slew limit at the channel buffers (156 ps). Kept on the clock net while the tree
is built, the gates are tapped early enough, and the trial before this run
measured 307.9 ps of insertion and 29.7 ps of skew. With the tracker's live and
retired registers behind a gate, their clock came 68 ps before that of the
apply registers that launch the slot loop, and the loop missed setup by
18.5 ps in the flow, so they went back to the free clock (commit bf6dfbc).

This layout held 6,245 hold buffers, against 1,578 in release 1.0. Most sit on
scan inputs: the chains were stitched by location, so neighbouring links
joined flip-flops of different gated branches, and the router's hold repair at
global route padded each such link that had less than its 10 ps margin.
