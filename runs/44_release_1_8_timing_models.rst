Release 1.8: timing models at the ports, layouts and sign-off
=============================================================

Release 1.7's layouts failed the comparison of the timing models with the
block's own timing (run 43): in the slice at ``out_ready`` (hold, rising),
in the derivative at ``in_valid`` and ``evt_ready``. This run traces the
cause, rebuilds the ports' short paths in the RTL, lays both products out
again and signs them off. Every step ran on commits of the main line; the
scratch layouts ran in a build folder of their own outside the repository.

Cause
-----

On release 1.7's slice (final DEF 1202495e...), ``out_ready``'s shortest hold
path runs through the port buffer, an inverter and an AO33 into the egress
buffer's ``head_valid``. ``out_ready`` reaches three inputs of that AO33 (A2
through the inverter, B3 through an AO21, B2 through two NAND gates), and
``head_valid`` is an enable flip-flop whose enable, ``head_open``, carries
``out_ready`` into both terms of its hold multiplexer.

The layout tool's timer has a switch for two inputs of one gate that carry
one signal, on by default, which times them as switching together.
Timing the block with it on and off gives the same hold figure wherever the
two inputs' arrivals lie apart, and a figure up to 11 ps lower (more hold
asked) where they lie close: on the first scratch layout below, 53.8 ps of
slack against 61.9 ps at the event queue's ``head[4]``, but 58.8 ps either way
at its ``read_select[0]``, whose AO221 sees ``evt_ready`` 15 ps apart at its
two inputs. The model writer applies it to every such gate, whatever the
arrivals. So wherever a port's binding hold endpoint, or one within about
8 ps of it, sits behind a gate that the port reaches twice with arrivals
apart, the model asks more hold than the block. In release 1.7's derivative
these were the AO32s of ``last_flow`` and ``s0_first`` (enable multiplexers
with ``accept`` in both terms) and the event queue's one-hot read pointer
(``read_select[1]``, an enable multiplexer on ``evt_ready && evt_valid``).

Mends and their layouts
-----------------------

Each step was synthesized and laid out in the scratch build with
``make BUILD=... THREADS=8 kit synth layout backend all-tlsrx_s8`` (3 to 7
minutes for both products) and compared with ``make compare-views``. The
table gives the largest residual (ps) at SS / TT / FF, and the arc where a
comparison failed.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``tlsrx`` and ``tlsrx_fast``
     - ``tlsrx_s8``
   * - Release 1.7 (run 43)
     - 8.5 / 5.0 / 3.6, ``out_ready`` hold rise fails at all three
     - 5.7 / 3.5 / 2.6, ``in_valid`` hold both edges (3, 3 and 2 arcs)
   * - ``head_valid`` as one sum
     - 5.7 / 3.6 / 2.8: ``out_ready`` passes; ``in_valid`` fails at all
       three, ``evt_ready`` hold rise at TT and FF
     - not laid out
   * - and ``s0_flow`` for the flow compare, ``s0_first`` behind S0's gate
     - 0.7 / 0.4 / 0.3, pass
     - 5.7 / 3.6 / 2.6, ``evt_ready`` hold fall (``read_select[1]``)
   * - and the event queue without a read pointer
     - 5.9 / 2.4 / 0.4: ``out_ready`` hold rise fails at SS and TT
       (``write_pointer[1]``)
     - 0.7 / 0.5 / 0.4, pass
   * - and the egress buffer's pointers and count behind gates (537dadb)
     - 0.6 / 0.9 / 0.3, pass
     - 0.8 / 0.5 / 0.4, pass
   * - and a kept buffer on every input (3f87ef4)
     - 1.3 / 0.7 / 0.4, pass
     - 0.8 / 0.6 / 0.4, pass

Two trials did not serve. The read pointer written as a toggle
(``read_select ^ (pop & (read_select ^ second_select))``) came out of
synthesis as the same AO gates. A binary read pointer moved by ``+ pop``
left ``evt_ready`` at two inputs of 148 gates against 93. A clock gate on the
event queue's registers was not tried: ``evt_ready`` arrives 500 ps into the
cycle, 120 ps after ``out_ready``, whose own gates keep about 70 ps of setup
at 893 ps, which is why release 1.3 took ``evt_ready`` off the queue's gates.

The first sign-off attempt at cc19dfa, from an empty build folder, failed
sign-off's electrical item on ``tlsrx``: "port_buffers: 1 ports meet logic
with no buffer or pad between: out_ready". Placement's setup repair had put
``rebuffer606`` on ``out_ready`` as its one load, the clock tree stage took
that for the port buffer, and a later repair took it out. The run was
stopped; 3f87ef4 gives such an input a kept buffer of its own, and on the
layouts made again every input of both products meets one buffer alone.

Checks of the function
----------------------

The mends mean to keep every port as release 1.7 had it.

- Top-level bench, 4 slots, ``tests/bench/run.sh both`` on 537dadb's RTL:
  12 of 12 runs pass in Verilator and 12 of 12 in the four-state simulator.
- ``signoff run signoff/tlsrx_s8.toml --only bench -j 3``: bench passed.
- Unit benches (``scripts/run_unit_benches.sh``): 8 passed, 0 failed.
- ``make formal formal-bad``: both proofs pass by induction, both broken
  copies fail.
- ``tests/bench/port_trace/run.sh --reference 012af9d slice derivative``
  (release 1.7's whole RTL beside the work tree's, four-state simulator):
  24 of 24 runs, every output port alike in every cycle. With ``--bad``
  (1919f90): mismatches in 3 runs of the slice and 5 of the derivative.
- ``REF=110dafc tests/bench/writeback_diff.sh 4 8`` (release 1.7's front
  end in lockstep, Verilator): 12 of 12 runs at each slot count, every port
  alike. With ``--bad 4``: the ``review`` run fails, as it must.
- ``make equiv-base`` (``tools/equiv_base.sh``) against release 1.7's RTL
  (012af9d, whose ``rtl/`` is 110dafc's), from a reset of two cycles,
  registers free, clock gates as enables: the event queue equivalent in
  14 s, the resume marker with the egress buffer in 4 s. The front end gave
  no answer (exit 2) after 1,147 s of search within the budget of 1,800 s,
  and ``make`` failed on it. Runs of the same job outside make gave none
  either, after 1,040 s and 2,234 s of search (budgets of 1,500 and
  3,600 s); with the search limited to moved registers it gave up at once. The search finds no
  relation for release 1.7's ``last_flow``, which has no partner.
  ``make equiv-base-bad`` gave NOT-EQUIVALENT in 1 s, as it must. The message
  of 537dadb says that each unit proves equal; that does not hold for the
  front end, whose checks against release 1.7 are the port trace and the
  write-back diff.

Sign-off
--------

``make -k signoff THREADS=10 SIGNOFF_FLAGS=--record`` in a clean clone of
commit 3f87ef4 beside the locked limits, into an empty build folder, took 88
minutes. It built both products (final DEFs dd601925... and ca3927e8..., the
same as the scratch build's), signed off ``tlsrx``, ``tlsrx_fast`` and
``tlsrx_s8`` one after the other, each writing its figures to
``runs/signoff.csv``, and ran every own check of both layouts. ``make`` ended
without an error: every own check passed, the nine timing-model comparisons
among them.

.. code-block:: text

   SIGNOFF PASS tlsrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tlsrx_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tlsrx_s8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record. The release
bars (``--release``) were not applied.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tlsrx``, 943 ps
     - ``tlsrx_fast``, 893 ps
     - ``tlsrx_s8``, 943 ps
   * - Setup at SS
     - +63.6 ps
     - +13.6 ps
     - +38.4 ps
   * - Hold at FF / SS
     - +7.6 / +28.8 ps
     - +7.6 / +28.8 ps
     - +6.1 / +35.1 ps
   * - Scan shift setup at SS
     - +5,348.6 ps
     - same
     - +5,334.1 ps
   * - Power, workload at TT
     - 35.81 mW
     - 36.83 mW
     - 45.59 mW
   * - Static IR drop
     - 0.41%
     - 0.43%
     - 0.37%
   * - Cells, synthesis / placed
     - 54,422 / 62,549
     - same
     - 67,294 / 77,125
   * - Utilization
     - 48.32%
     - same
     - 48.04%
   * - DRC markers judged (not judged, in rules the kit's cells break)
     - 0 (55,976)
     - same
     - 0 (70,378)
   * - Coverage, lines / branches; mutants, all / control
     - 100% / 100%; 100% / 100%
     - same
     - 100% / 100%; 100% / 95%

Release 1.7 gave +54.1, +4.1 and +5.0 ps of setup and +11.1, +11.1 and
+9.1 ps of hold at FF (run 43). ``make memory-paths`` on the same build
gives no memory-to-memory path, and memory to register at SS +61.9 ps
(``tlsrx``), +11.9 ps (``tlsrx_fast``) and +34.8 ps (``tlsrx_s8``).

The derivative's control draw left one mutant alive, which the draw of run
43 had not held: ``rtl/tlsrx_front_end.sv:587``, ``request_slot == 4'(slot)``
stuck at 0, which traced in the mutated netlist is the copy for slot 7. A
check result for a chain in slot 7 that is applied to the flow's fetched
word, with the flow out of the pipeline, is then lost. No run of the
derivative's bench applied such a result there. Commit 43f4228 adds flow 57
to the derivative's ``slots`` case: its true chain takes slot 7, and it
pauses for about 1,560 cycles after its checked record while a flow without
keys sends, so that the match is applied to the stored word. The other cases
regenerate byte for byte. On a copy of the RTL with the term held at 0 for
slot 7, ``slots`` failed in Verilator and in the four-state simulator:

.. code-block:: text

   BENCH FAIL at cycle 42915: beat 9940 flow 57: out_decrypt 0, expected 1
   BENCH FAIL at cycle 46555: loss at beat 9845 of flow 57: no resume by beat 9939 (resumed at beat 10202)

``signoff run signoff/tlsrx_s8.toml --only bench,coverage,mutants -j 6`` at
43f4228 passed all three items in 5 minutes. It drew the same mutants, and
caught mutant 110 in ``test=slots,case=slots``: 100% of the draw and 100% in
control logic, lines and branches 100%. The whole sign-off was not run again
on that commit, whose change is the case alone.

Timing models
~~~~~~~~~~~~~

``make compare-views`` within the sign-off run, largest residual (ps) of the
66 arcs, and the arcs over 2 ps:

.. list-table::
   :header-rows: 1

   * - Configuration, corner
     - Release 1.7 (run 43)
     - Release 1.8 (run 44)
   * - ``tlsrx``, SS / TT / FF
     - 8.5 / 5.0 / 3.6, ``out_ready`` hold rise over at each
     - 1.3 / 0.7 / 0.4, none over
   * - ``tlsrx_fast``, SS / TT / FF
     - 8.5 / 5.0 / 3.6, the same arc
     - 1.3 / 0.7 / 0.4, none over
   * - ``tlsrx_s8``, SS / TT / FF
     - 5.7 / 3.5 / 2.6, 3, 3 and 2 arcs of ``in_valid`` and ``evt_ready``
     - 0.8 / 0.6 / 0.4, none over

The largest residual of the slice is ``out_ready``'s hold (rising), where the
model asks 1.3 ps less than the block at SS (0.7 ps at TT, 0.4 ps at FF). The
derivative's are the late clock-to-output arcs of ``in_ready``.

Not run: ``make eco-readback-check`` and the release bars.
