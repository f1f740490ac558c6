Whole sign-off of the release layout
====================================

``signoff run signoff/tlsrx.toml -j 8 --record --out build/signoff/run09`` on
the layout of commit 0ff1c79: the 48% outline, with the ECO's margins set from
the correlation of run 08 (setup 0 ps, hold 12 ps) and the testbench with the
``tracker`` and ``resumes`` runs. It took 30 minutes and wrote
``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 100 s
   PASS  slack        36 of 36 items passed, 891 s
   PASS  ir           2 of 2 items passed, 1577 s
   PASS  routing      6 of 6 items passed, 1663 s
   PASS  mutants      2 of 2 items passed, 1760 s
   PASS  drc          3 of 3 items passed, 1786 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=58536 die_area_um2=47665 core_area_um2=43972 cell_area_um2=9729.7
     power_mw=63.203 period_ns=0.943 setup_slack_ns=0.015113 hold_slack_ns=0.007492
   SIGNOFF PASS tlsrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - Setup slack, func SS
     - +17.7 ps
     - +15.1 ps
   * - Hold slack, func FF / TT / SS
     - +7.2 / +18.2 / +27.9 ps
     - +7.5 / +19.0 / +31.0 ps
   * - Flow's final timing, setup SS / hold FF
     - +8.2 / +9.2 ps
     - +5.3 / +12.1 ps
   * - Cells new or resized by the ECO
     - 233
     - 32
   * - Utilization (own check)
     - 48.04%
     - 48.05%
   * - Mutants, all and control
     - not counted
     - 100%, 95%

The margins from run 08 behaved as the correlation foretold. With no setup
margin the ECO touched 32 cells instead of 233, and sign-off read setup 9.8 ps
better than the flow. The hold margin of 12 ps left 7.5 ps at FF in sign-off,
4.6 ps less than the flow read. ``make correlate
CORRELATE_SIGNOFF=build/signoff/run09`` on this layout repeats the correlation
of run 08 on a second layout:

.. list-table::
   :header-rows: 1

   * - Endpoints, flow minus sign-off
     - Mean
     - Sigma
     - Range
   * - Setup, 50 worst
     - -10.5 ps
     - 2.0 ps
     - -16.2 to -2.5 ps
   * - Hold, 50 worst
     - +6.2 ps
     - 0.2 ps
     - +5.0 to +6.7 ps

Both ranges lie inside the margins, so the ECO's setup margin of 0 ps and hold
margin of 12 ps stand on two layouts.

The notes of the run say what it left out or estimated: the DRC deck ran on
101 of the die's 504 windows, and 52,456 markers of 14 rules that the kit's own
blocks break too were not judged. ASAP7 has no LVS deck, so the GDS's metal and
vias were traced to the cells' pins and no device was extracted. Paths through
the SRAM macros, their power and the IR drop rest on the macros' typical-only
views. The equivalence check compared the netlists with ``scan_en`` at 0 and
left the scan outputs out, and the shift mode was not searched for crossings.
The surviving control mutant is the write-back buffer's drain
(``u_front_end.drain`` stuck at 0 in the shift of ``buffer_word``).

The own checks of ``make signoff`` on the same build all passed: utilization
48.05% and aspect 1.600:1 (47,665 um2), grid tracks M7 20.2% and M6 11.6%,
insertion delay 291.3 ps (``clk_core``) and 267.4 ps (``clk_cfg``), skew 35.0
and 5.4 ps, SLVT 15.6%, no M8, M9, V7 or V8 shapes, the abstract loaded
unchanged, 66 model arcs within 2 ps of the block's timing, the four-state
reset check (8 passed) and the scan flush (16 chains of 619 and 620). The
clock-slew check is N/A, since the constraints set no clock-path limit.
