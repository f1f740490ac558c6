Second whole sign-off
=====================

``signoff run signoff/tlsrx.toml -j 8 --record`` on the design of commit
fbf3112: the ECO with 15 ps of setup margin and the event word's constant bits
listed. It took 34 minutes and wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 70 s
   PASS  coverage     3 of 3 items passed, 73 s
   PASS  bench        13 of 13 items passed, 146 s
   FAIL  slack        35 of 36 items passed, 893 s
           fail setup/func/SS: -0.003412 ns (at least 0), u_candidate_tracker.apply_slot[3]$_DFFE_PP_/QN to
           u_candidate_tracker.live[161]$_DFFE_PP_/D; 1 of 20859 endpoints miss, by 0.003412 ns in all
   PASS  ir           2 of 2 items passed, 1870 s
   PASS  drc          3 of 3 items passed, 1966 s
   PASS  routing      6 of 6 items passed, 2010 s
   PASS  mutants      2 of 2 items passed, 2044 s
   SIGNOFF FAIL tlsrx (not signed off): 27 passed; failed: slack

Figures against run 05: setup -3.4 ps (was -3.0), hold +8.4 ps, lines 100%
and branches 99.8% covered, 90% of mutants and 85% of control mutants caught,
IR drop 0.54%, power 63.5 mW, utilization 46.2%.

The ECO's repair resized four cells on the failing path and could not close
it: the path from ``apply_slot`` to ``live`` is the candidate tracker's
one-cycle slot loop, 36 cells deep, all SLVT already, ending on an RVT
flip-flop. Repair sizes gates but keeps registers. The ECO now gives the
flip-flops at the end of paths that are still short their SLVT twin, whose
setup time is about 7 ps less. On the router's extraction that moved the
worst path from -12.7 to -5.7 ps; the sign-off figure of that change is in
run 07.
