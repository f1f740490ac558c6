First synthesis and the slot count
==================================

Synthesis of the whole slice at the slow corner, with every Vt and the
memories' views, at 8 slots (the plan) and at 4, on the RTL of commit 6e769b4
with ``SLOTS`` changed in a copy of the package.

.. list-table::
   :header-rows: 1

   * - Unit
     - 8 slots
     - 4 slots
   * - Tag checker
     - 19,962
     - 20,381
   * - Front end
     - 15,915
     - 10,540
   * - Candidate tracker
     - 11,245
     - 7,689
   * - Resume marker
     - 7,833
     - 7,384
   * - AES engine
     - 2,984
     - 2,980
   * - Event queue
     - 1,996
     - 2,045
   * - Configuration registers
     - 2,079
     - 2,027
   * - Header search
     - 986
     - 1,021
   * - Top level (port buffers, ties)
     - 6,271
     - 4,616
   * - Instances, macros included
     - 69,332
     - 58,744

Each slot costs about 2,650 instances, in the tracker and in the front end's
copies of the candidate word. 4 slots come nearest the planned 50,000, so
``SLOTS`` is 4 and the candidate memory is three macros. The instance count
stays above the plan because the front end keeps whole context and candidate
words in its live, write-back and pending registers (about 7,000 cells against
a plan of 4,000), and the resume marker's 8-beat egress buffer is about 5,000
cells against 2,500.

The synthesis report's worst slack at 8 slots was -876 ps, on a 32-bit ripple
adder in the tracker's boundary update, before any repair. Synthesis relaxes a
clock whose worst path misses by far, so every unit was mapped for area in
that run.
