Placement at 4 slots and the outline
====================================

The same stages on the 4-slot netlist (commit 1c2f00a), first on the old core
of 298.9 x 185.8 um, then on a core sized from that run (commit 4066717).

.. list-table::
   :header-rows: 1

   * - Run
     - Core
     - Utilization
     - Instances
     - Setup WNS
     - TNS
   * - 8 slots, old core
     - 298.9 x 185.8 um
     - 45.87%
     - not recorded
     - -291.5 ps
     - -236,706 ps
   * - 4 slots, old core
     - 298.9 x 185.8 um
     - 37.56%
     - 73,163
     - +7.6 ps
     - 0
   * - 4 slots, new core
     - 271.3 x 168.5 um
     - 45.66%
     - 72,495
     - +6.3 ps
     - 0

The placed 4-slot netlist holds 9,622 um2 of cells and taps and 11,236 um2 of
macros. With 12% growth for the clock tree, hold buffers and routing repair,
48% asks for a core of about 45,900 um2. At 1.6:1, on the strap, row and site
grids, the die is 281.344 x 175.840 um and the core 271.296 x 168.480 um.

From the last run's reports:

.. code-block:: text

   core 45708.0 um2, cells with taps 9633.5 um2, macros 11235.8 um2, utilization 45.66% (target 48%)
   72495 instances, 9740 SLVT (13.4%)
   setup wns 6.3 ps, tns 0.0 ps
   PASS scan chains: 9914 of 9914 flops in 16 chains of 619 to 620
   PASS M6 grid share: 11.4% of 2632 tracks, limit 20%
   PASS M7 grid share: 20.0% of 4239 tracks, limit 35%

The first check of the new core failed on the scan chains: repair had put a
pair of clock-style inverters (``CKINVDCx20``) on one scan connection, and the
chain trace followed only ``BUF``, ``INV`` and ``HB`` cells. The trace now
follows them too.
