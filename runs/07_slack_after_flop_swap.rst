Timing after the end flip-flop swap
===================================

``signoff run signoff/tlsrx.toml -j 8 --only slack`` on the layout of commit
dfe69f5, whose ECO gives the end flip-flops of paths still short their SLVT
twins. Only the slack check ran; the others were not run on this database.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 671 s
   figures: period_ns=0.943 setup_slack_ns=0.007651 hold_slack_ns=0.006043
   SIGNOFF PARTIAL tlsrx (not signed off): 1 passed; not run: lock, design, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - Setup slack, func SS
     - -3.4 ps
     - +7.7 ps
   * - Hold slack, FF
     - +8.4 ps
     - +6.0 ps
   * - Setup slack, shift SS
     - +5,274 ps
     - +5,277 ps

The swap touched the end flip-flops of 21 paths. The own checks on this build
give the same figures as run 05 (SLVT share 14.8%, utilization 46.2%,
insertion delay 294.7 ps, skew 45.6 ps). DRC, LVS, routing, IR drop and the
rest of sign-off were not rerun on it, so the design is not signed off until a
whole run passes.
