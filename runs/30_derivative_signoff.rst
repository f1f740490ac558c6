Derivative's sign-off
=====================

The whole sign-off of the derivative, ``signoff run signoff/tlsrx_s8.toml -j 14
--record``, ran on the layout of commit 3ec6727 (placed DEF 96cf0937...,
final DEF b7ef93fc..., the same from two build folders) in 60 minutes:

.. code-block:: text

   SIGNOFF FAIL tlsrx_s8 (not signed off): 27 passed; failed: mutants;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  mutants   fail all: 0 % (at least 85), 0 of 30 caught

Every mutant survived because none took effect. The RTL named its top by a
macro (`` module `TLSRX_TOP ``), so sign-off found no file that defines
``tlsrx_s8`` and compiled the RTL's own top beside the mutated copy, and the
simulator kept the first. Commit 12bf86c writes both names out, selected by
``TLSRX_S8``. The slice was open to the same fault from commit 5bcd5bc on. Both
products still synthesize to the same netlists (5c462c68..., d43ba067...), so
the layout stands. The function checks then ran again on commit 2266731 with
``--record`` (``--only lock,design,bench,coverage,mutants,gatesim,goals``):

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     lines 100%, branches 100%
   PASS  mutants      29 of 30 and 19 of 20 caught
           survivor (all): u_candidate_tracker.s3_valid stuck at 1 in 's3_valid ? s3_next_base : live_base'
           survivor (control): u_front_end.entry_push[1] stuck at 1
   PASS  gatesim      24 of 24 items passed
   ERROR goals        die_area_um2 and power_mw: this run measured no such figure

The goals check fails in such a partial run, because the die and the power
are figures of the layout checks that it leaves out. The whole run had passed
it (56,220 um2, 45.70 mW).

Figures of the whole run, at 943 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS
     - +24.4 ps, candidate memory 0 to candidate memory 4; +28.0 ps candidate
       memory 4 to the context memory's write data
   * - Hold at FF
     - +10.2 ps, ``u_cfg_regs.held_word[72]`` to the key memory's data input,
       with the 20 ps memory margin in it
   * - Hold at SS
     - +28.9 ps
   * - Scan shift, setup at SS
     - +5,238.8 ps
   * - Power, workload at TT
     - 45.70 mW, 30.15 mW of it in the memories (goal 50 mW)
   * - Static IR drop
     - 0.63%, 4.4 mV
   * - Clock
     - mean ``clk_core`` arrival 285.6 ps at SS, skew at the port registers
       14.8 ps, clock slew 48.5 ps at TT
   * - Cells
     - 64,076 synthesized, 76,312 placed
   * - Die, utilization
     - 56,220 um2, 48.40%
   * - DRC, LVS, routing
     - 0 markers (65,753 of the rules that the kit's own cells break are not
       judged), every pin on its net, no router violation
   * - Bench
     - 1.0 beat a cycle, 6 cycles of pass-through

The memory-to-memory paths bind setup, as the review expected (design review,
D-02 and D-03), and they rest on the memories' typical-only views. The own
checks on the same build passed (README; integration notes, Eight-slot
derivative).
