Outline at 48% and correlation with sign-off
============================================

The outline was moved to the one that the specification derives at RTL
freeze (Floorplan): a die of 276.160 x 172.600 um (47,665 um2) and a core of
612 rows by 4,928 sites, against 281.344 x 175.840 um (49,472 um2) before.
The layout was rebuilt from the floorplan on commit bee8a88 with the same
scripts, margins and netlist (58,536 cells from synthesis), and judged at
placement and global route before the detailed route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Old outline (runs 03 and 06)
     - 48% outline
   * - Detailed placement
     - Utilization, ideal clocks WNS
     - 45.66%, +6.3 ps
     - 47.47%, +17.2 ps
   * - Global route after repair
     - Setup at SS / hold at FF, overflow
     - not recorded
     - +5.1 / +10.0 ps, 0 tracks
   * - Final layout, sign-off
     - Setup at SS / hold at FF
     - -3.4 / +8.4 ps
     - +17.7 / +7.2 ps
   * - Final layout, own check
     - Utilization
     - 46.20%
     - 48.04%

Global routing began with 14,138 tracks of overflow on 4,785 gcell edges and
cleared all of it in five extra iterations. Its tightest area, at (73, 34) um
in the tracker under the candidate macros, is at 102% of what detailed routing
can fill, and no part of the die is above that. The placed design's
congestion markers lie in the candidate tracker, the front end and the
configuration registers. None lies in the tag checker, whose GHASH multiplier
(12,556 cells behind 568 registers) is placed with one site of padding on
each side. Detailed routing ended with 0 violations.

The slot loop from ``apply_slot`` and ``live`` back to ``live`` is still the
worst class of ``clk_core``. Its worst path runs through 29 SLVT cells after the flip-flop and
takes 852 ps from clock to data at SS: the tracker compares each slot's
predicted header position with the beat's offsets and updates the slot in one
cycle, and the RTL is frozen. The ECO's SLVT end flip-flops (run 07) and the
smaller outline's shorter wires were enough. Sign-off put the loop at +17.7 ps
(``live[162]``), and the quotient of the tag checker's window estimate at
+19.5 ps.

The whole sign-off (``signoff run signoff/tlsrx.toml -j 8``, 32 minutes)
passed every check but ``record``, which compares the figures with
``runs/signoff.csv`` as recorded in run 06. Run 09 records them. The bench,
coverage and mutant checks of this run read testbench files that were being
changed at the time, and are not counted.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 791 s
   PASS  drc          3 of 3 items passed, 1836 s
   FAIL  record       13 of 16 items passed, 0 s
           fail die_area_um2: 47665, recorded as 49472 (within 989)
           fail setup_slack_ns: 0.017747, recorded as -0.003412 (within 0.0189)
   SIGNOFF FAIL tlsrx (not signed off): 28 passed; failed: record

The outline check was seen to fail on the final layout of the old outline
(commit 162fd76), whose utilization lies below the band::

   PASS aspect: die 281.344 x 175.840 um (49472 um2), 1.600:1 (target 1.6:1)
   FAIL utilization: 46.20% of a 45708 um2 core, cells and taps 9883 um2,
        macros 11236 um2, 762241 fill and decap cells left out (band 47.5% to 48.5%)

Correlation with sign-off
-------------------------

``make correlate CORRELATE_SIGNOFF=build/signoff/run08`` times sign-off's 50
worst setup endpoints (func, SS) and 50 worst hold endpoints (func, FF) of this
layout with the flow's own extraction, and prints the difference of each
(flow minus sign-off). The router's extraction as the ECO runs it, the same
with the kit's via resistances set on the cut layers, and the final SPEF read
back gave identical figures, so the router's extraction takes its via
resistance from the rules and not from the layers.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Mean
     - Sigma
     - Range
   * - Setup, 50 worst
     - -9.4 ps
     - 2.8 ps
     - -13.1 to -2.0 ps
   * - Hold, 50 worst
     - +5.3 ps
     - 2.0 ps
     - +0.1 to +6.7 ps

.. code-block:: text

   setup  endpoint                                     sign-off      flow difference
   setup  u_candidate_tracker.live[162]$_DFFE_PP_/D       17.7       8.2      -9.5
   setup  u_candidate_tracker.live[150]$_DFFE_PP_/D       17.8       8.3      -9.5
   setup  u_tag_checker.quotient[26]$_DFFE_PP_/D          19.5       8.2     -11.3
   setup  u_candidate_tracker.live[153]$_DFFE_PP_/D       19.7      10.1      -9.6

The flow reads every setup endpoint worse than sign-off and every hold
endpoint better. The ECO's setup margin of 15 ps, set from one path in run 05,
was therefore more than the flow needs, and its hold margin of 5 ps was less
than the largest difference seen. The ECO now repairs setup with no margin,
and hold with 12 ps, the mean difference and three sigma (commit 19ce03c).
Both figures rest on this one layout.

Reproducible layout
-------------------

Every layout stage now sets eight threads from the flow's settings. Two builds
of this commit from the same synthesized netlist, one with ``THREADS=8`` and
one with ``THREADS=2`` given to make, gave the same placed and final DEF:

.. code-block:: text

   b1f6151b704b08ecb12f9abb781cea5265caa19b0cee6638b5833ea7a34c7c64  6_detail_place.def
   8ea279d29f1e39bb2bdc1c1242d91f2598bfbd753b4c720d288730f2018f0dd8  final.def
