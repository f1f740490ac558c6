First routed pass
=================

The back end on the 4-slot placement (commit 4066717 for the layout, back-end
scripts of commit 3483dde): port buffers, clock tree from the southwest pin with
the memories' clock pins hung on the register tree, repair after the tree with
the constraints read again, global route and repair, detailed route and fill,
an ECO on extracted parasitics, the final views and the GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (SS)
     - Hold WNS (FF)
     - Overflow
     - DRC
   * - Placed (ideal clocks)
     - +6.3 / 0 ps
     -
     -
     -
   * - Clock tree (global-route estimate)
     - -10.5 / -90 ps
     - +10.2 ps
     - none
     -
   * - Global route
     - +1.1 / 0 ps
     - +10.2 ps
     - 6 edges over the adjusted capacity, all with free tracks
     -
   * - ECO, extracted
     - +0.1 / 0 ps
     - +7.1 ps
     -
     - 1

``clk_core`` reached 287.5 ps of insertion delay with 35.2 ps of skew by the
flow's own measure, ``clk_cfg`` 273.6 ps with 14.3 ps. Utilization was 46.25%
and the SLVT share 14.8%. Hold repair at the memory inputs and on shift paths
added about 1,750 buffers.

The one marker was an M4 spacing fault at (21.89, 130.82) um: pin ``rd_out[0]``
of the upper context macro lies 0.048 um above its edge, against the M4
obstruction of the macro stacked beneath. No ECO can move it. The fix is a gap
between the stacked macros. A gap of one row (0.27 um) took every pin of the
lower macro off the M4 track grid, and detailed routing stopped with DRT-0073
(no access point on 139 pins). The gap is now six M4 tracks (0.288 um).

A partial sign-off run on this database (placement, electrical, slack, clocks,
routing) passed all but routing, which failed on that marker. Its figures: setup
+8.5 ps, hold +8.9 ps, mean latency 245 ps, skew 16.9 ps, clock slew 26 ps.
