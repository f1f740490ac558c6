Whole sign-off of release 1.3 at the faster grade
=================================================

``signoff run signoff/tlsrx_fast.toml -j 14 --record`` on the layout of run 20
(commit c01c7a8, configuration of commit 7c775c2), clk_core at 893 ps and
clk_cfg at 1,786 ps. The run took 27 minutes and wrote the ``tlsrx_fast`` rows
of ``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 111 s
   PASS  equiv        6 of 6 items passed, 169 s
   PASS  rtl          6 of 6 items passed, 257 s
   PASS  mutants      2 of 2 items passed, 687 s
   PASS  slack        36 of 36 items passed, 758 s
   PASS  power        3 of 3 items passed, 761 s
   PASS  drc          3 of 3 items passed, 1108 s
   PASS  routing      6 of 6 items passed, 1118 s
   PASS  ir           2 of 2 items passed, 1237 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: synth_cells=51356 die_area_um2=45746 core_area_um2=42130 cell_area_um2=8988.6
     power_mw=36.477 period_ns=0.893 setup_slack_ns=0.01529 hold_slack_ns=0.008578
   SIGNOFF PASS tlsrx_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first whole run at this grade (run 21, configuration of commit 5a8ac66)
gave the same figures and failed one item only:

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 45746 (at most 45746)

The die goal read 45,746 um2, while release 1.2's die, which the goal is to
hold, is 270.544 x 169.090 um, or 45,746.3 um2. Commit 7c775c2 bounds it by
that figure.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3, 893 ps (this run)
     - Release 1.3, 943 ps (run 22)
   * - Setup, ``clk_core``, SS
     - +15.3 ps, ``evt_ready`` to the event queue's head register
     - +65.3 ps, the same path
   * - Setup, ``clk_cfg``, SS
     - +100.9 ps, ``rst_cfg_n`` to ``axi_rdata[16]``
     - +150.9 ps
   * - Hold, FF
     - +8.6 ps, ``held_word[108]`` to the key memory's data input (estimate)
     - +8.6 ps
   * - Scan shift, SS / FF
     - +5,406.0 ps / +8.6 ps
     - the same

``evt_ready`` binds because its budget stays 500 ps while the period shrinks.
The path runs from the port through the event queue's choice between its two
prepared heads to the head register, and no longer reaches a clock gate's
enable (release 1.2: +3.2 ps at 943 ps on that enable). At SS the other ports
keep more: ``in_valid`` to ``in_ready_q`` +65.7 ps and ``out_ready`` to the
egress buffer's gates +84.3 ps.

Power in the workload run at TT is 36.48 mW: memories 23.79 mW, clock tree
2.49 mW, leakage 1.31 mW; the static IR drop is 0.39% (estimates). Coverage
reached 100% of lines and branches, and the draw caught 96.7% of the mutants
and 95% of the control mutants, with the same two survivors as run 22.
