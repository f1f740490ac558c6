Derivative with the slice's setup repair effort (trial)
=======================================================

Release 1.5's derivative keeps release 1.4's setup repair of high effort
(``flow/settings_tlsrx_s8.tcl``), although its synthesis now meets 943 ps.
This trial built the derivative's layout from the netlist of run 38
(f4c6e65b...) with ``setup_repair_effort normal``, the slice's setting, and
nothing else changed: ``make TOP=tlsrx_s8 BUILD=build/tlsrx_s8 THREADS=8
all`` in a scratch clone of commit 4c692c5 with that one line edited (not
committed), 4.7 minutes from floorplan to views. Sign-off ran the slack and
electrical checks alone (``signoff run signoff/tlsrx_s8.toml --only
slack,electrical -j 8 --out ...``, 12 minutes):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 722 s
   PASS  slack        36 of 36 items passed, 723 s
   figures: period_ns=0.943 setup_slack_ns=0.029377 hold_slack_ns=0.011184
   SIGNOFF PARTIAL tlsrx_s8 (not signed off): 2 passed; not run: ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (high effort, run 38)
     - Trial (normal effort)
   * - Setup at SS, sign-off
     - +18.4 ps
     - +29.4 ps
   * - Hold, sign-off
     - +9.2 ps
     - +11.2 ps
   * - Setup at SS / hold at FF, flow's final report
     - +7.5 / +12.2 ps
     - +15.5 / +12.3 ps
   * - Standard cells placed
     - 76,913
     - 76,270
   * - SLVT share (own check)
     - 16.7%
     - 11.1%
   * - Cells named by setup repair (rebuffer, remap)
     - 5,449, 2,525
     - 5,176, 2,878
   * - Hold buffers
     - 1,922
     - 1,676

The cell counts are instance names in the final DEF by prefix. The slice's
effort gives the derivative more setup and hold slack with 643 fewer cells and
a third less SLVT. It was not taken into release 1.5: the rest of sign-off
(record, clocks, DRC, LVS, power, IR) and the own checks (clock tree, clock
slew, spares, scan, reset) were not run on it, and the derivative's record
and release runs would have to be made again.
