Release 1.3 from a clean clone
==============================

``make -k signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean clone of
commit 53929a1, beside the locked limits, into an empty build folder. It built
the kit, synthesis and the layout, signed off both grades with the release
bars and ran every own check, in 68 minutes.

.. code-block:: text

   SIGNOFF PASS tlsrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tlsrx_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The placed and final DEF are those of runs 20 to 23 (SHA-256 d4869da5... and
3f8bfb29...), and both runs' record checks found the figures of
``runs/signoff.csv`` (setup +65.3 and +15.3 ps, hold +8.6 ps, power 35.48 and
36.48 mW). The own checks all passed:

.. code-block:: text

   PASS utilization: 48.38% of a 42130 um2 core, cells and taps 9148 um2, macros 11236 um2
   PASS clock tree clk_core latency: 322.7 ps (limit 350 ps)
   PASS clock tree clk_core skew: 35.4 ps (limit 80 ps)
   PASS clock tree clk_cfg skew: 23.5 ps (limit 80 ps)
   PASS clock slew func slow: 0 of 11430 pins over their limit, largest 72.5 ps
   PASS views: 66 arcs of 16 ports of tlsrx_slow.lib ... all within 2.0 ps (each grade)
   PASS spare clusters: 0 of 52 without a cell within 30.0 um
   PASS grid tracks M7: 820 of 4071 tracks, 20.1% (limit 35%)
   PASS scan flush: build/backend/final.v in 1.2 s
   8 passed, 0 failed, 0 skipped (four-state reset check, digest efa7dcfd)
   SLVT share 17.0% is within the limit of 28%

The clock tree, clock slew and timing-model checks ran once under each grade's
constraints with the same results, since the period does not change the
tree. ``.ci/run`` from a clean clone of the same commit with an empty HOME
gave 10 passed, 0 failed in 18 minutes at 4 threads, beside this run.
