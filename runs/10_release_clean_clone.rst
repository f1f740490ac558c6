Release sign-off from a clean clone
===================================

``make -k signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 2c1ef75 with an empty build folder: the seven-layer kit, synthesis, the
layout and the back end from the committed files, then ``signoff run
signoff/tlsrx.toml -j 8 --release`` and every own check. It took 39
minutes on 8 threads.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 100 s
   PASS  lvs          7 of 7 items passed, 459 s
   PASS  slack        36 of 36 items passed, 992 s
   PASS  mutants      2 of 2 items passed, 1627 s
   PASS  ir           2 of 2 items passed, 1738 s
   PASS  routing      6 of 6 items passed, 1798 s
   PASS  drc          3 of 3 items passed, 1870 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: synth_cells=58536 die_area_um2=47665 core_area_um2=43972 cell_area_um2=9729.7
     power_mw=63.203 period_ns=0.943 setup_slack_ns=0.015113 hold_slack_ns=0.007492
   SIGNOFF PASS tlsrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The build gave the same layout as run 09's, built in the working checkout:

.. code-block:: text

   b1f6151b704b08ecb12f9abb781cea5265caa19b0cee6638b5833ea7a34c7c64  6_detail_place.def (both builds)
   85a100c30e9a0df2c9e3033e5a9dc05e61a5c8727b2dbdd09210d223303476ac  final.def (both builds)

The own checks of the same make call all passed:

.. code-block:: text

   PASS utilization: 48.05% of a 43972 um2 core, cells and taps 9892 um2, macros 11236 um2 (band 47.5% to 48.5%)
   PASS aspect: die 276.160 x 172.600 um (47665 um2), 1.600:1 (target 1.6:1)
   PASS grid tracks M6: 300 of 2582 tracks, 11.6% (limit 20%)
   PASS grid tracks M7: 840 of 4158 tracks, 20.2% (limit 35%)
   PASS clock tree clk_core latency: 291.3 ps at u_key_store.u_hash.u_macro/clk (limit 350 ps)
   PASS clock tree clk_core skew: 35.0 ps (limit 80 ps)
   PASS clock tree clk_cfg latency: 267.4 ps (limit 420 ps)
   PASS clock tree clk_cfg skew: 5.4 ps (limit 80 ps)
   N/A clock slew func slow: the SDC sets no clock-path slew limit; largest 77.2 ps
   PASS gds layers M8, M9, V7, V8: 0 shapes in tlsrx
   PASS abstract: tlsrx, 276.160 x 172.600 um, 692 pins and 787 shapes on 13 layers, loaded unchanged
   SLVT share 15.6% is within the limit of 28%
   PASS views: 66 arcs of 16 ports of tlsrx_slow.lib within 2.0 ps once uncertainty and derate are set aside
   8 passed, 0 failed, 0 skipped  (four-state reset check: RTL, synthesized and final netlists)
   SCAN PASS: 9914 flip-flops in 16 chains, 1320 shifts

The record check compared the run's figures with ``runs/signoff.csv`` as run
09 wrote it, and every figure was within its tolerance. The report marks the run as a release run, with no check left out. Its notes are those
of run 09 (DRC on 101 of 504 windows, no LVS deck, typical-only SRAM views).

The first try, on commit 467a9c0, stopped within a minute: the back end's
stage stamps hashed the kit's wire settings and the synthesized constraints
before anything had built them (``sha256sum: build/kit/setRC.tcl: No such file
or directory``). Commit 28ac4c9 makes the stamps depend on those files. A second
try of the same command in a clone outside the project's workspace
also ended in SIGNOFF PASS, but its lock check was N/A, since the locked limits
were not beside the clone to compare with. The run above was made where they
are, so that the lock was compared.
