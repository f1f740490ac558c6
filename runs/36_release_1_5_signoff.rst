Sign-off of release 1.5
=======================

Whole sign-off runs with ``--record``, one at a time, and every own check of
each layout.

- ``tlsrx`` and ``tlsrx_fast``: ``make -k signoff THREADS=12
  SIGNOFF_FLAGS=--record`` in a clean clone of commit a860ea4 beside the
  locked limits, into an empty build folder. It built both products, then
  signed off the two grades of the slice (44 and 40 minutes). The first try
  with ``SIGNOFF_FLAGS="--release --record"`` stopped at once
  (``SIGNOFF ERROR: CI and releases compare figures with the record; write it
  in a run of your own``). The run was stopped after the slice's two
  sign-offs, because the derivative's layout changed (below).
- ``tlsrx_s8``: ``signoff run signoff/tlsrx_s8.toml -j 14 --record`` in the
  working build of commit 107f4ec, whose derivative layout moves only the
  front end's memory clock gates ahead: the layout of a860ea4 broke the
  100 ps clock transition at six pins (121 to 124 ps at SS, own clock slew
  check), where the four key-store gates shared one trunk net.
- Own checks: ``make -k own-checks`` and ``make TOP=tlsrx_s8
  BUILD=build/tlsrx_s8 -k own-checks`` in the working build, whose slice is
  the clean clone's, file for file.

.. code-block:: text

   SIGNOFF PASS tlsrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tlsrx_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS tlsrx_s8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record: each run wrote
its figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - File
     - ``tlsrx`` (clean clone and working build)
     - ``tlsrx_s8`` (working build)
   * - Synthesized netlist
     - 0a27f0ae...
     - f4c6e65b...
   * - Placed DEF
     - e43ae1f6...
     - 1b3650d8...
   * - Final DEF
     - 04db9d9e...
     - c742b900...

The slice rebuilt from commit 107f4ec in the same clone gave the same placed
and final DEF (e43ae1f6..., 04db9d9e...), so the release commit's slice is the
layout signed off here. The derivative's netlist and placed DEF are those of
commit a860ea4; only its clock tree and what follows changed.

Every own check passed on both layouts (clock tree, clock slew in both modes
at three corners, outline, grid tracks, spare reach, GDS layers, abstract,
SLVT share, gating share, scan flush, reset check, design files), except the
timing models' comparison at SS: 65 of 66 arcs within 2 ps in each product,
``evt_ready``'s hold at 2.1 ps in the slice and the earliest ``clk_core``
insertion at 4.5 ps in the derivative. At TT and FF every arc is within
2 ps. The comparison also failed on its first run, before commit b924ba4,
because the constraints' own ``corner`` variable replaced the script's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tlsrx``, 943 ps
     - ``tlsrx_fast``, 893 ps
     - ``tlsrx_s8``, 943 ps
   * - Setup at SS
     - +65.0 ps
     - +15.0 ps
     - +18.4 ps
   * - Hold at FF, at SS
     - +10.0 ps, +27.8 ps
     - +10.0 ps, +27.8 ps
     - +9.2 ps / +34.1 ps
   * - Scan shift, setup at SS
     - +5,401.6 ps
     - +5,401.6 ps
     - +5,247.6 ps
   * - Power at TT (memories, clock tree, leakage)
     - 35.72 mW (23.41, 2.38, 1.31)
     - 36.73 mW (23.73, 2.51, 1.31)
     - 45.63 mW (30.05, 2.94, 1.61)
   * - Static IR drop
     - 0.38%
     - 0.40%
     - 0.32%
   * - Cells, sign-off's count (placed)
     - 53,752 (62,088)
     - 53,752 (62,088)
     - 66,278 (sign-off's count), 76,913 placed
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all and control
     - 96.7%, 95%
     - 96.7%, 95%
     - 100.0%, 90%
   * - DRC markers (stock markers not judged)
     - 0 (53,751)
     - 0 (53,751)
     - 0 markers (69,809 of rules that the kit's own cells break are not judged)

Release 1.4's figures were +65.3, +15.3 and +24.4 ps of setup and +8.6, +8.6
and +10.2 ps of hold, with the typical memory timing (runs 22, 23 and 30).
