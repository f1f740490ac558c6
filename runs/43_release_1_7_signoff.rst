Sign-off of release 1.7
=======================

``make -k signoff THREADS=10 SIGNOFF_FLAGS=--record`` in a clean clone of
commit c8a449c beside the locked limits, started at 16:08. The clone's build
folder held the layouts that ``make -k all THREADS=8`` had made in it from an
empty folder at commit abd930d (run 42), whose synthesis, constraints and
layout inputs are those of c8a449c, so ``make`` rebuilt nothing and went
straight to sign-off. It signed off ``tlsrx``, ``tlsrx_fast`` and
``tlsrx_s8`` one after the other, each writing its figures to
``runs/signoff.csv``, and ran every own check of both layouts, in 88 minutes.

.. code-block:: text

   SIGNOFF PASS tlsrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tlsrx_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tlsrx_s8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record. The release
bars (``--release``) were not applied to these layouts.

.. list-table::
   :header-rows: 1

   * - File
     - ``tlsrx``
     - ``tlsrx_s8``
   * - Final DEF
     - 1202495e...
     - e6f990da...

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tlsrx``, 943 ps
     - ``tlsrx_fast``, 893 ps
     - ``tlsrx_s8``, 943 ps
   * - Setup at SS
     - +54.1 ps
     - +4.1 ps
     - +5.0 ps
   * - Hold at FF / SS
     - +11.1 / +26.3 ps
     - +11.1 / +26.3 ps
     - +9.1 / +26.5 ps
   * - Scan shift setup at SS
     - +5,433.2 ps
     - same
     - +5,284.0 ps
   * - Power, workload at TT
     - 35.86 mW
     - 36.87 mW
     - 45.72 mW
   * - Static IR drop
     - 0.47%
     - 0.49%
     - 0.39%
   * - Cells (sign-off's count / placed)
     - 55,680 / 63,614
     - same
     - 66,892 / 77,850
   * - Coverage, lines and branches
     - 100%, 100%
     - same
     - 100%, 100%
   * - Mutants, all and control
     - 100%, 100%
     - same
     - 100%, 100%
   * - DRC markers judged (not judged, in rules the kit's cells break)
     - 0 (52,868)
     - same
     - 0 (64,730)

Release 1.6's were +69.4, +19.4 and +17.3 ps of setup and +7.3, +7.3 and
+10.8 ps of hold at FF (run 41). The slice's setup at 893 ps is thin
(+4.1 ps), and so is the derivative's at 943 ps (+5.0 ps).

Own checks
----------

Every own check of both layouts passed but the comparison of the timing
models with the block's own timing, so ``make`` ended with exit 2:

.. code-block:: text

   FAIL views: 66 arcs of 16 ports of tlsrx_slow.lib against the block's timing at the slow corner, 1 differ by more than 2.0 ps once uncertainty and derate are set aside
   FAIL views: 66 arcs of 16 ports of tlsrx_s8_slow.lib against the block's timing at the slow corner, 3 differ by more than 2.0 ps once uncertainty and derate are set aside

   port       arc   edge  block  model  difference  uncertainty  residual   (SS)
   out_ready  hold  rise  178.0  176.4  -1.5        10.0         8.5        tlsrx
   in_valid   hold  rise  134.1  129.4  -4.7        10.0         5.3        tlsrx_s8
   in_valid   hold  fall  159.4  155.1  -4.3        10.0         5.7        tlsrx_s8
   evt_ready  hold  rise  179.2  171.7  -7.6        10.0         2.4        tlsrx_s8

The slice's residual is 5.0 ps at TT and 3.6 ps at FF, under both grades. The
derivative's are 3.4 and 3.5 ps at TT and 2.5 and 2.6 ps at FF for
``in_valid``, and 2.3 ps at TT for ``evt_ready`` (1.0 ps at FF). The models
ask more hold than the block, never less. Run 42 gives the cause, the layout
tool's model writer, and the three comparisons stand in ``tb/pending`` with
it.

The other own checks, slice (both grades) and derivative:

- clock tree: ``clk_core`` insertion 324.3 and 334.1 ps, skew 35.1 and
  44.8 ps; ``clk_cfg`` 323.3 and 327.1 ps, skew 22.1 and 11.5 ps; memories
  clocked 300.3 to 314.5 ps and 304.3 to 326.1 ps, the earliest registers
  289.1 and 289.3 ps; clock slew at most 93.3 and 79.8 ps in both modes at
  all three corners
- outline 1.600:1, utilization 48.43% and 48.15%, grid tracks M6/M7
  11.3%/19.9% and 11.3%/20.1%, no M8, M9, V7 or V8 shapes, abstracts load
  unchanged with 692 pins
- SLVT 16.6% and 13.1% of instances; 16 chains of 654 to 655 and 784 to 785
  flip-flops, flushed; reset check 8 runs each (digests fc3acfd5 and
  27d1abd5)
- spares: 0 of 54 and 0 of 70 clusters idle, every type within 30 um; pins
  on release 1.4's slice edges, order and layers

``make memory-paths`` on this build, afterwards, times with the layout's own
extraction and gives at SS: memory to register +50.4 ps (slice at 943 ps),
+0.4 ps (893 ps) and +0.1 ps (derivative), register to memory +107.2, +57.2
and +72.6 ps, no memory-to-memory path, and at FF +13.2 ps (slice) and
+12.6 ps (derivative) of hold at the memory inputs. The layout's extraction
reads a few ps more pessimistic than sign-off's, whose worst setup slack is
+4.1 and +5.0 ps there.

Not run on this build: the release bars, ``make eco-readback-check``,
``tests/bench/port_trace/run.sh`` and ``make writeback-diff``.
