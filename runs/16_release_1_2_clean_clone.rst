Release 1.2 sign-off from a clean clone
=======================================

``make -k signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 44c4116 beside the locked limits, with an empty build folder: the
seven-layer kit, synthesis, the base layers' layout and back end, the ECO
(patched sources and their synthesis, the patch on spares, its held routing,
the final views), then ``signoff run signoff/tlsrx.toml -j 8 --release`` on
the ECO'd layout and every own check on that build. It took 55 minutes on 8 threads, while CI ran beside it at 4 threads for
the first 18.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 478 s
   PASS  slack        36 of 36 items passed, 845 s
   PASS  power        3 of 3 items passed, 1294 s
   PASS  routing      6 of 6 items passed, 1613 s
   PASS  ir           2 of 2 items passed, 1862 s
   PASS  drc          3 of 3 items passed, 2268 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: synth_cells=51053 die_area_um2=45746 core_area_um2=42130 cell_area_um2=8974.1
     power_mw=34.798 period_ns=0.943 setup_slack_ns=0.003209 hold_slack_ns=0.011139
   SIGNOFF PASS tlsrx: 30 passed; not applicable: antenna, rebuilt, levels, faults

The build gave the same layouts as runs 14 and 15, built in the working
checkout:

.. code-block:: text

   7b25ecfa793bd97c...  6_detail_place.def of the base (both builds)
   89567ea86838cf0c...  final.def of the base (both builds)
   26459ae762dfa6e6...  final.def of the ECO (both builds)

Every own check on the ECO'd build passed: outline (1.600:1, 48.35%), grid
tracks (M7 20.1%, M6 11.4%), clock tree (``clk_core`` 320.2 ps and 32.8 ps of
skew, ``clk_cfg`` 318.1 ps and 16.7 ps), clock slew in both modes at three
corners (76.8 ps at most), GDS layers, abstract, SLVT share (18.9%), the slow
model against the block's timing (66 arcs within 2 ps), the four-state reset
check on the patched RTL and both netlists (8 runs, digest efa7dcfd), scan
flush through the 16 chains of the final netlist, the floorplan check of the
base's placed database, and the gated share (7,940 of 9,967 flip-flops). The
base layers' sign-off (run 14) was not repeated in this clone; ``make
signoff-base`` runs it.

``bash .ci/run`` in another fresh clone of the same commit, with an empty HOME
and 4 threads, gave 9 passed, 0 failed in 17 minutes 35 seconds, while the
release build ran beside it.
