Whole sign-off of release 1.3 at the mission grade
==================================================

``signoff run signoff/tlsrx.toml -j 14 --record`` on the layout of run 20,
built from commit c01c7a8, with the configuration of commit 7c775c2 (the
commits between them change documents, unit benches, the die goal and the
reset check's handling of a missing netlist), clk_core at 943 ps. The run took 31 minutes and wrote the ``tlsrx`` rows of
``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  rtl          6 of 6 items passed, 335 s
   PASS  mutants      2 of 2 items passed, 468 s
   PASS  slack        36 of 36 items passed, 959 s
   PASS  power        3 of 3 items passed, 1294 s
   PASS  routing      6 of 6 items passed, 1336 s
   PASS  drc          3 of 3 items passed, 1395 s
   PASS  ir           2 of 2 items passed, 1621 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: synth_cells=51356 die_area_um2=45746 core_area_um2=42130 cell_area_um2=8988.6
     power_mw=35.482 period_ns=0.943 setup_slack_ns=0.06529 hold_slack_ns=0.008578
   SIGNOFF PASS tlsrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3, 943 ps (this run)
     - Release 1.2, 943 ps (run 15)
   * - Setup, ``clk_core``, SS
     - +65.3 ps, ``evt_ready`` to the event queue's head register
     - +3.2 ps, ``evt_ready`` to an event queue entry's gate enable; the slot
       loop +10.0 ps
   * - Setup, ``clk_cfg``, SS
     - +150.9 ps, ``rst_cfg_n`` to ``axi_rdata[16]``
     - met, within the figure above
   * - Hold, FF
     - +8.6 ps, ``held_word[108]`` to the key memory's data input (``clk_core``,
       an estimate: the memory has a typical view only); ``clk_cfg`` +12.0 ps
     - +11.1 ps
   * - Scan shift, SS / FF
     - +5,406.0 ps / +8.6 ps
     - +5,282.6 ps / +11.1 ps

The slot loop no longer appears among the worst paths: the tightest register
to register paths of ``clk_core`` now lie in the AES round and the GHASH
multiplier, and the event port binds with a full 50 ps more than at the
faster grade (run 23). Coverage reached 100% of lines and 100% of branches,
and the draw caught 96.7% of the mutants and 95% of the control mutants.

Power in the workload run at TT is 35.48 mW (goal 50.0 mW), against 34.80 mW
in release 1.2: memories 23.46 mW, clock tree 2.36 mW, leakage 1.31 mW. The
static IR drop is 0.37% (estimate).
