Release 1.4 from a clean clone
==============================

``make -k signoff THREADS=12 SIGNOFF_FLAGS=--release`` in a clean clone of
commit d88e277, beside the locked limits, into an empty build folder. It built
the kit, synthesis and layout of both products, signed off ``tlsrx``,
``tlsrx_fast`` and ``tlsrx_s8`` with the release bars one after the other, and
ran every own check of each layout, in 150 minutes. CI ran from another
clean clone of the same commit beside it (16 passed, 0 failed in 52 minutes
at 3 threads).

.. code-block:: text

   SIGNOFF PASS tlsrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tlsrx_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tlsrx_s8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The build gave the same netlists and DEF as the working build:

.. list-table::
   :header-rows: 1

   * - File
     - ``tlsrx``
     - ``tlsrx_s8``
   * - Synthesized netlist
     - 5c462c68...
     - d43ba067...
   * - Placed DEF
     - d4869da5...
     - 96cf0937...
   * - Final DEF
     - 3f8bfb29...
     - b7ef93fc...

Release 1.3's layout is therefore unchanged by release 1.4, and each record
check found the figures of ``runs/signoff.csv``. Every own check of the slice
passed at both grades, the timing models within 2 ps at all three corners
under each grade's constraints, the reset check with digest efa7dcfd. Every own
check of the derivative passed (utilization 48.40%, ``clk_core`` 324.4 ps and
29.5 ps of skew, SLVT 16.2%, views at three corners, abstract, spares, grid,
GDS layers) but two:

.. code-block:: text

   FAIL synth, synth-random1, final, final-random1 (reset check on the derivative's netlists)
   FAIL scan flush: build/tlsrx_s8/backend/final.v
   tests/reset_x/tb_reset_x.sv:69: error: no module ... is named tlsrx

Since commit 12bf86c the top's name reaches the benches through the package,
which a netlist run does not compile, so those benches looked for ``tlsrx``.
Commit 93c930a passes the name from the design file on netlist runs. On the
same netlists both checks then passed: the reset check 8 runs with digest
c62bb0fd (and efa7dcfd on the slice), the scan flush 11,663 flip-flops in 16
chains. The release commit is therefore 93c930a, whose sources, flow and
constraints are those of d88e277 and whose later changes are the two check
scripts, two CI steps, a unit bench check, and documents.
