Placement at 8 slots
====================

The first run of the layout stages (floorplan, grid, scan swap, global
placement, stitching, detailed placement with repair), at 8 slots on a core
of 298.9 x 185.8 um, commit 7f59c2c.

Figures at the slow corner, ideal clocks, with scan flip-flops, clock gates,
5% OCV and 30 ps of uncertainty:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst slack
     - Path
   * - Candidate tracker
     - -291.5 ps
     - ``s3_next_base`` to ``apply_boundary``
   * - AES engine
     - -283.1 ps
     - state to state
   * - Tag checker
     - -279.4 ps
     - ``phase`` to the multiplier's ``p32_q``
   * - Resume marker
     - -223.6 ps
     - ``s4_distance`` to ``s5_beat``
   * - Front end
     - -210.0 ps
     - ``pending_word`` to the context memory's ``wd_in``

TNS was -236,706 ps, and the utilization 45.87%. With every wire at zero
resistance and capacitance the worst slack was still -232 ps, so the misses
came from logic depth, not from the floorplan. A trial global route after
placement left 15 tracks of overflow on 14 gcell edges.

Diagnosis: the synthesis of this run had one path 876 ps short, which relaxed
the whole clock, so the other units were not mapped for speed either. The
tracker's adder was rewritten to keep positions relative to the beat (no
32-bit compare or add in the slot loop), and the slot count fell to 4
(01_first_synthesis). The next run is 03_placement_4_slots.
