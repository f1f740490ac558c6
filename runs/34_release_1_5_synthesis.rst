Synthesis of release 1.5
========================

Both products were synthesized from commit 93fd47a, which holds the
write-back through the commit register (specification, Pipeline), the slot
loop's and key schedule's path fixes (specification, Slot loop and Eight-slot
derivative) and the scaled memory timing (specification, Memory timing), with
``make synth`` at 6 threads for the slice (fast grade's constraints, 893 ps) and
``make TOP=tlsrx_s8 BUILD=build/tlsrx_s8 synth`` for the derivative (943 ps),
side by side. Synthesis now times every memory's clock-to-output at 336.5 ps
and its setup at 85.5 ps, as the slow corner's libraries are loaded.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tlsrx``, release 1.4
     - ``tlsrx``, this run
     - ``tlsrx_s8``, release 1.4
     - ``tlsrx_s8``, this run
   * - Standard cells
     - 51,356
     - 54,019 (+5.2%)
     - 64,076
     - 66,723 (+4.1%)
   * - Registers
     - 9,883
     - 10,351
     - 11,587
     - 12,379
   * - Cells and memories
     - 18,499.9 um2
     - 18,788.9 um2
     - 22,810.9 um2
     - 23,174.4 um2
   * - Worst setup in the layout estimate
     - +2 ps at 893 ps
     - +0.07 ps at 893 ps
     - -66 ps at 943 ps
     - +5.2 ps at 943 ps

Release 1.4's cells are as sign-off counted them (runs 22 and 30), its other
figures from runs 18 and 26.

The slice's worst estimated path now runs from a candidate memory's read
data through the commit register's bypass select, the anchor compare and the
apply's 154-load select into ``commit_word`` (+0.07 ps), where release 1.4's
ended at the context memory's write data. The derivative's runs from
``s2_live`` through the tracker's gap sum into ``s3_gap`` (+5.2 ps); its
memory paths no longer lead. The derivative's front end grew to 15,266 cells
and its tracker to 13,954, the slice's to 9,302 and 8,894.

The registers grew by 468 and 792, the commit register's word, flow and valid
bit with the fetch hit, and the slot loop's copies. The estimate leaves out the
clock tree's on-chip variation, about 30 ps on memory-launched paths at SS,
which the layout must find.

Not run here: equivalence of the netlists to the RTL, which CI runs
(``make test``), and the netlist simulations, which sign-off runs.
