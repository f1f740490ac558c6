Release 1.5 from a clean clone, and CI alone
============================================

Three runs on 15 cores, one at a time, each in a clean clone beside the locked
limits and into an empty build folder.

CI alone
--------

``bash .ci/run`` in a clean clone of commit a5ceab5 with an empty HOME and
nothing else running, ``THREADS`` left to the script (15):

.. code-block:: text

   step             verdict    wall s    CPU s
   early-s8         passed        671     1047
   bench-s8         passed        643     2098
   early            passed        591      916
   early-fast       passed        585      902
   bench            passed        521     1800
   gates            passed        333      359
   ...
   ci: make test took 14 min 59 s at THREADS=15
   18 passed, 0 failed

The whole script, package installation included, took 15 min 9 s. Again
alone, from a clean clone of commit 09ffea2 (which changes the Makefile's
sign-off target, no step of ``make test``): 18 passed, 0 failed, ``make
test`` 10 min 56 s, the script 11 min 3 s; the longest steps were the
derivative's bench (534 s) and early run (484 s). The two runs differ by
4 minutes on the same steps; what made the first slower was not looked into.

First release run (commit a5ceab5)
----------------------------------

``make -k signoff THREADS=12 SIGNOFF_FLAGS=--release``:

.. code-block:: text

   SIGNOFF PASS tlsrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tlsrx_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed in both (16 of 16 figures as in ``runs/signoff.csv``). The
slice's own checks then failed the timing models' comparison at SS under both
grades (below), and ``make -k`` left the derivative's sign-off out, since the
target held it behind the slice's own checks as prerequisites. The run ended
after 78 minutes with exit 2. Commit f8909c7 ran each part of ``make
signoff`` in a sub-make of its own, whatever the parts before it gave, and
failed the target if any part failed; the release run below used it. Commit
09ffea2 gives the same behaviour with the parts as ordered prerequisites
again, the derivative's no longer held behind the slice's (on the working
build, a failing slice check was followed by the derivative's sign-off, and
make ended with exit 2).

Timing models at SS
-------------------

The comparison's earliest ``clk_core`` insertion took registers only, while
the model's min clock tree path is the earliest clock pin of any sink. At SS
the derivative's candidate memory 1, clocked ahead, is the earliest sink at
252.3 ps, where the first register is at 256.7 ps: the 4.5 ps of run 36 was
the comparison's, not the model's. Commit 68e7227 counts the memories' clock
pins, as the model does. On the same layouts every insertion arc then agrees
within 0.0 ps once the derate is set aside, at SS, TT and FF in both products
(the slice's SS residual was -1.3 ps), and a copy of the derivative's slow
model with its min clock tree path moved by 5 ps fails by 5.0 ps.

The slice's ``evt_ready`` hold for a rising input stays 2.1 ps apart at SS.
The block's worst endpoint is ``u_event_queue.level[0]``, and its figure less
the 10 ps of uncertainty is 167.9, 166.6, 165.2 and 162.5 ps at input slews of
0, 5, 10 and 20 ps, where the model's table gives 170.0, 168.7, 167.4 and
164.6 ps: the same 2.1 ps at every slew, with the model asking the more hold.
No clock reconvergence credit applies on that path, and no gated-clock or
latch check ends there. The cause was not found; the miss stays listed.

Release run (commit 4c692c5)
----------------------------

``make -k signoff THREADS=12 SIGNOFF_FLAGS=--release`` in a clean clone of
commit 4c692c5, started at 16:14:

.. code-block:: text

   SIGNOFF PASS tlsrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tlsrx_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tlsrx_s8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL views: 66 arcs of 16 ports of tlsrx_slow.lib against the block's timing at the slow corner, 1 differ by more than 2.0 ps once uncertainty and derate are set aside
   make: *** [Makefile:299: signoff] Error 1
   exit 2 after 7681 s

The build took 12 minutes, the three sign-off runs 32, 32 and 47 minutes,
and the own checks the rest of the 128 minutes. ``record`` passed in each
run: the 16 figures equal those of ``runs/signoff.csv`` (setup +65.0, +15.0
and +18.4 ps, hold +10.0, +10.0 and +9.2 ps, power 35.72, 36.73 and
45.63 mW). ``make`` failed with one own check: the slice's timing model at
SS under each grade (``evt_ready`` hold, 2.1 ps, above). Every other own check
passed on both layouts:

- outline 1.600:1, utilization 48.06% and 47.93%, grid tracks M6/M7 11.3%/19.9%
  and 11.3%/20.1%, no M8, M9, V7 or V8 shape, abstract loaded unchanged with
  692 pins;
- ``clk_core`` insertion 322.2 and 338.7 ps, skew 39.9 and 44.1 ps;
  ``clk_cfg`` 316.8 and 337.3 ps, skew 27.7 and 33.8 ps; clock slew at most
  88.9 and 75.4 ps at every tree pin, both modes, three corners;
- SLVT 15.6% and 16.7%; spares: no idle cluster of 53 and 68, every type
  within 30 um;
- scan flush through 16 chains of 651 to 652 and 778 to 779 flip-flops;
  reset check 8 runs each, digests efa7dcfd and c62bb0fd;
- the derivative's timing models within 2 ps on all 66 arcs at SS, TT and FF,
  the slice's at TT and FF under both grades;
- floorplan checks and pin order (692 pins, release 1.4's slice order and
  layers) on both products, design files of both grades.

The build gave the files of the working build and of run 36:

.. list-table::
   :header-rows: 1

   * - File
     - ``tlsrx``
     - ``tlsrx_s8``
   * - Synthesized netlist
     - 0a27f0ae...
     - f4c6e65b...
   * - Placed DEF
     - e43ae1f6...
     - 1b3650d8...
   * - Final DEF
     - 04db9d9e...
     - c742b900...
