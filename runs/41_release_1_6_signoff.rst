Sign-off of release 1.6
=======================

``make -k signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a clean clone of
commit 1653400 beside the locked limits, into an empty build folder, started
at 05:30. It built both products, signed off ``tlsrx``, ``tlsrx_fast`` and
``tlsrx_s8`` one after the other, each writing its figures to
``runs/signoff.csv``, and ran every own check of both layouts.

.. code-block:: text

   SIGNOFF PASS tlsrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tlsrx_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tlsrx_s8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record. The release
bars (``--release``, which compare each figure with the record) were not
applied to this layout.

.. list-table::
   :header-rows: 1

   * - File
     - ``tlsrx``
     - ``tlsrx_s8``
   * - Synthesized netlist
     - 8328eaac...
     - 4d334898...
   * - Placed DEF
     - 7efab163...
     - 4fd9d5b5...
   * - Final DEF
     - 96d6c7ad...
     - f0acdca2...

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tlsrx``, 943 ps
     - ``tlsrx_fast``, 893 ps
     - ``tlsrx_s8``, 943 ps
   * - Setup at SS
     - +69.4 ps
     - +19.4 ps
     - +17.3 ps
   * - Hold at FF / SS
     - +7.3 / +28.7 ps
     - +7.3 / +28.7 ps
     - +10.8 / +26.6 ps
   * - Power, workload at TT
     - 35.61 mW
     - 36.62 mW
     - 45.51 mW
   * - Static IR drop
     - 0.34%
     - 0.36%
     - 0.41%
   * - Cells (sign-off's count / placed)
     - 54,586 / 62,452
     - same
     - 65,800 / 77,123
   * - Mutants, all and control
     - 96.7%, 95%
     - same
     - 100.0%, 95%

Release 1.5's were +65.0, +15.0 and +18.4 ps of setup, +10.0, +10.0 and
+9.2 ps of hold at FF, and 53,752 and 66,278 cells (run 38).

The memories are no longer clocked ahead of their registers (run 40), and
``make memory-paths`` on this build gives, at SS, memory to register +68.4 ps
(slice at 943 ps), +18.4 ps (893 ps) and +27.9 ps (derivative), register
to memory +100.9, +50.9 and +98.8 ps, no memory-to-memory path, and
+16.7 ps of hold at the slice's memory inputs at FF.

Own checks
----------

Every own check of the slice passed under both grades, and every own check
of the derivative but one, so ``make`` ended with exit 2 after 96.5 minutes:

.. code-block:: text

   FAIL views: 66 arcs of 16 ports of tlsrx_s8_slow.lib against the block's timing at the slow corner, 3 differ by more than 2.0 ps once uncertainty and derate are set aside
   FAIL views: 66 arcs of 16 ports of tlsrx_s8_typical.lib against the block's timing at the typical corner, 3 differ by more than 2.0 ps once uncertainty and derate are set aside
   FAIL views: 66 arcs of 16 ports of tlsrx_s8_fast.lib against the block's timing at the fast corner, 2 differ by more than 2.0 ps once uncertainty and derate are set aside

   port       arc   edge  block  model  difference  uncertainty  residual   (SS)
   in_valid   hold  rise  204.7  200.0  -4.7        10.0         5.3
   in_valid   hold  fall  225.7  221.4  -4.3        10.0         5.7
   out_ready  hold  fall  166.4  160.5  -5.9        10.0         4.1

The block's figure holds the 10 ps of hold uncertainty, which the model
leaves to the chip, so the residual is what the model asks beyond the block's
own need: up to 5.7 ps at SS, 3.0 to 3.5 ps at TT and 2.5 to 2.6 ps at FF.
The models are pessimistic there, on the safe side. The block's worst endpoints are
``u_front_end.s0_first`` (``in_valid``, clocked through buffers only) and
the egress buffer's read pointer (``out_ready``). The same residuals came out of the trial layout before this one, with
the memories clocked ahead (run 40). On the slice, whose ``in_valid`` meets
the port buffer beside its pin, the same comparison passes; on the derivative
a repair buffer about 100 um inside took the pin's net, but a trial that put
a port buffer beside the pin left the residuals at 5.2 and 5.7 ps
(``in_valid``) and 5.5 ps (``out_ready``) at SS, so the port's wire is not the
cause. The cause was not found, and the miss
stands in ``tb/pending``, since sign-off refuses ``signoff/pending`` beside
that locked list.

The other own checks, slice (both grades) and derivative:

- clock tree: ``clk_core`` insertion 327.6 and 328.0 ps, skew 48.7 and
  50.8 ps; ``clk_cfg`` 310.4 and 318.7 ps, skew 22.9 and 22.3 ps; memories
  clocked 297.3 to 308.1 ps and 293.5 to 306.4 ps, the earliest registers
  278.8 and 277.2 ps; clock slew at most 83.8 and 89.5 ps in both modes at
  all three corners
- outline 1.600:1, utilization 48.29% and 48.06%, grid tracks M6/M7
  11.3%/19.9% and 11.3%/20.1%, no M8, M9, V7 or V8 shapes, abstracts load
  unchanged with 692 pins
- SLVT 11.2% and 16.5% of instances; 16 chains of 654 to 655 and 785 to 786
  flip-flops, flushed; reset check 8 runs each (digests fc3acfd5 and
  27d1abd5)
- spares: 0 of 53 and 0 of 71 clusters idle, every type within 30 um; pins on
  release 1.4's slice edges, order and layers
- ``make eco-readback-check`` afterwards: 0.00 ps over 10,830 and 12,914
  clock pins

Testbench after this run
------------------------

The testbench of commit 4968bf7 adds two rule tests that kill the two
survivors of this run's mutant draw (the tracker's ``low_sum_up`` carry and
the write-back buffer's ``entry_push[1]``). On that commit ``signoff run
signoff/tlsrx.toml --only lock,design,bench,coverage,mutants -j 4`` passed
with 100% of lines and branches and 30 of 30 mutants over all modules and 20
of 20 in control logic, and the derivative's bench passed. The layouts do
not depend on the testbench.

CI
--

``bash .ci/run`` from a clean clone of commit 2d141af with an empty HOME,
at ``THREADS=15``, beside ``make memory-paths`` and ``make
eco-readback-check`` on this run's build (2 threads each): 18 passed, 0
failed, ``make test`` 8 min 21 s (8 min 29 s with the installation).
