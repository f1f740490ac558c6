Release 1.1 sign-off from a clean clone
=======================================

``make -k signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 66dfaec beside the locked limits, with an empty build folder: the
seven-layer kit, synthesis, the layout and the back end from the committed
files, then ``signoff run signoff/tlsrx.toml -j 8 --release`` and every own
check. It took 39 minutes on 8 threads, while CI ran beside it at 4 threads.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 803 s
   PASS  power        3 of 3 items passed, 894 s
   PASS  drc          3 of 3 items passed, 1705 s
   PASS  mutants      2 of 2 items passed, 1755 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: synth_cells=50744 die_area_um2=45746 core_area_um2=42130 cell_area_um2=8901.3
     power_mw=34.644 period_ns=0.943 setup_slack_ns=0.008577 hold_slack_ns=0.011713
   SIGNOFF PASS tlsrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The build gave the same layout as run 12's, built in the working checkout:

.. code-block:: text

   2c0fabba7342b390...  6_detail_place.def (both builds)
   4187579bb0f1f4cd...  final.def (both builds)

Every own check passed: outline (1.600:1, 48.18%), grid tracks (M7 20.1%, M6
11.4%), clock tree (305.2 ps, 27.1 ps skew), clock slew in both modes at three
corners (82.7 ps at most), GDS layers, abstract, SLVT share (16.6%), the slow
model against the block's timing (66 arcs within 2 ps), the four-state reset
check (8 runs, digest 34ef92bb), scan flush, the floorplan check and the
gated share (7,940 of 9,914 flip-flops).

``bash .ci/run`` in another fresh clone of the same commit, with an empty HOME
and 4 threads, gave 8 passed, 0 failed in 13 minutes 25 seconds.
