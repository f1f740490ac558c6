First whole sign-off
====================

``signoff run signoff/tlsrx.toml -j 8`` on the design of commit d66a598
(stacked context macros six M4 tracks apart), both modes, at SS, TT and FF. It
took 35 minutes.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 66 s
           fail constant_output: 84 constant outputs not listed under [[allow]] what = "constant_output": evt_data[100], ...
   FAIL  slack        35 of 36 items passed, 980 s
           fail setup/func/SS: -0.003037 ns (at least 0), u_candidate_tracker.apply_slot[3]$_DFFE_PP_/QN to
           u_candidate_tracker.live[161]$_DFFE_PP_/D; 1 of 20859 endpoints miss, by 0.003037 ns in all
   PASS  lvs          7 of 7 items passed, 477 s
   PASS  ir           2 of 2 items passed, 2004 s
   PASS  drc          3 of 3 items passed, 2004 s
   PASS  mutants      2 of 2 items passed, 2048 s
   PASS  routing      6 of 6 items passed, 2123 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tlsrx: run once with --record, and commit it
   SIGNOFF FAIL tlsrx (not signed off): 26 passed; failed: structure, slack, record

Every other check passed: lock, size, design, coverage, bench, equiv, rtl,
crossings, placement, grid, macros, electrical, parasitics, corners, gatesim,
power, exceptions, clocks, constrained, sdc and goals. Antennas are not
applicable (the kit has no antenna rules), nor are frozen, rebuilt, levels and
faults.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS / TT / FF
     - -3.0 / +138.7 / +194.9 ps
   * - Hold slack, FF / TT / SS
     - +8.4 / +17.6 / +29.4 ps
   * - Clock latency (mean at registers, SS), skew, slew
     - 241 ps, 23.6 ps, 26.1 ps
   * - Port skew
     - 16.8 ps
   * - Power, workload at TT
     - 63.5 mW (macros 43.6 mW as counted)
   * - Static IR drop
     - 0.54% (3.8 mV)
   * - Utilization, core, die
     - 46.2%, 271.3 x 168.5 um, 281.3 x 175.8 um
   * - Synthesized cells, placed instances
     - 58,536, 69,242
   * - Coverage, lines and branches
     - 99.8%, 99.8%
   * - Mutants caught, all and control logic
     - 90%, 80%
   * - DRC and router markers
     - 0, 0
   * - Throughput and pass-through (bench)
     - 1.0 beat a cycle, 6 cycles

Diagnosis and fixes:

* The constant outputs are bits 7:4, 31:16 and 127:64 of ``evt_data``, which
  the interface defines as 0 in every event. They are now listed under
  ``[[allow]]`` with that reason.
* The one setup miss is the candidate tracker's one-cycle slot loop, the path
  that the plan names as a risk. The router's own extraction had read -12.3 ps
  on the same database, so its ECO with a margin of zero could not see the
  miss. The ECO now repairs with 15 ps of setup margin.
* The record check needs ``runs/signoff.csv``, which only a run with
  ``--record`` writes.
