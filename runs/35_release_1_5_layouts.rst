Layouts of release 1.5
======================

Both products were laid out from the synthesis of run 34 with the flow of
commits 93fd47a to a860ea4, with ``make layout backend`` for each product side
by side (eight threads a layout stage). Three passes led to the layouts that
are signed off.

First pass: release 1.4's outlines
----------------------------------

The memories' clock gates were fed one tree level ahead of their leaves
(commit 50741d0), and setup repair kept its release 1.4 settings: normal
effort without remapping in the slice, high effort in the derivative. The
derivative's spares stage stopped on a cluster added for a pin channel with no
placed cell within 28 um (cluster 62); commit 1a414cc lets such a cluster wait
for the channel's repair buffers. Both layouts then closed timing, but their
utilization left the band, and the slice's pins came out in another order:

.. code-block:: text

   PASS utilization: 48.47% of 42130 um2 (cells and taps 9185, macros 11236), target 48%   slice, placed
   FAIL utilization: 49.11% of a 42130 um2 core, cells and taps 9454 um2, macros 11236 um2   slice, final
   FAIL utilization: 49.01% of a 52222 um2 core, cells and taps 11547 um2, macros 14045 um2  derivative, final
   FAIL pin order: build/backend/final.def departs from flow/pin_order.txt at pin 1 of 692, west in_last M6 in place of west in_data[42] M4

Second pass: outlines sized again, pins in release 1.4's order
--------------------------------------------------------------

Commit b52064d sizes both cores from the first pass's cells and taps at 48%
(slice 606 rows by 4,879 sites, derivative 674 by 5,427, each die exactly
1.6:1), and commit a860ea4 gives the slice the pin order and layers of release
1.4's slice, as the derivative had. The slice then failed the final spare
reach check: a leaf buffer of the tree stood in a square that global placement
had left empty, 31.8 um from a spare ``XOR2x1``, and the cluster of the hash
macro's pin channel had no cell within 30 um:

.. code-block:: text

   FAIL spare reach XOR2x1    31.75 um (bound 30.0 um), clkbuf_leaf_20_clk_core
   FAIL spare clusters: 1 of 53 without a cell within 30.0 um (clusters 29)

Third pass: spare clusters follow the tree
------------------------------------------

Commit 2200ce3 moves, after the tree's repairs, the nearest cluster toward a
cell beyond the spares stage's bound and a cluster without a cell in reach
toward the nearest cell. The slice needed two moves, the derivative none, and
both rules hold on both final layouts. The constraints of commit 345a618,
which keep FF setup at the view's 50 ps, changed no stage's result, since the
layout's sessions take setup from SS.

.. code-block:: text

   [INFO FLW-0106] 9 memory clock gates fed 1 tree levels ahead of their leaves
   [INFO FLW-0107] 2 spare cluster moves for the cells of the tree and of repair
   PASS utilization: 48.06% of a 43108 um2 core, cells and taps 9480 um2, macros 11236 um2   slice
   PASS utilization: 47.99% of a 53331 um2 core, cells and taps 11549 um2, macros 14045 um2  derivative
   PASS spare clusters: 0 of 53 without a cell within 30.0 um                                  slice
   PASS pin order: 692 pins on the same edges, in the same order and on the same layers as flow/pin_order.txt

Fourth pass: the derivative's memory clocks
-------------------------------------------

The derivative's own clock slew check then failed on the layout of a860ea4:
its four key-store gates, fed a level ahead, shared one trunk net across the
east half of the die.

.. code-block:: text

   FAIL clock slew func slow: 5 of 14186 pins over their limit, largest 121.3 ps at clkbuf_leaf_13_clk_core/A (clk_core)

Upsizing the weak drivers alone left 124.1 ps at the same pin, so commit
107f4ec moves only the front end's seven memory gates in the derivative, with
a weak driver that they reach upsized to ``BUFx12f`` (two of them). The slice
is unchanged. The derivative's largest clock transition is 75.4 ps at SS, and
the layout below is the derivative's of 107f4ec.

Figures
-------

Release 1.5's figures are ``make memory-paths`` on the final layouts, with the
layout's own extraction; sign-off's are in run 36.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tlsrx``, release 1.4
     - ``tlsrx``, release 1.5
     - ``tlsrx_s8``, release 1.4
     - ``tlsrx_s8``, release 1.5
   * - Die
     - 270.544 x 169.090 um
     - 273.568 x 170.980 um
     - 299.920 x 187.450 um
     - 302.944 x 189.340 um
   * - Setup at placement (ideal clocks)
     - not compared
     - +13.5 ps at 893 ps
     - not compared
     - +37.5 ps
   * - Setup at SS
     - +15.3 ps at 893 ps, +65.3 ps at 943 ps, with typical memory timing (sign-off, runs 22, 23)
     - +6.6 ps at 893 ps, +56.6 ps at 943 ps
     - +24.4 ps with typical memory timing and pin margins (sign-off, run 30)
     - +7.5 ps
   * - Hold at FF
     - +8.6 ps (sign-off, run 22)
     - +11.8 ps
     - +10.2 ps (sign-off, run 30)
     - +12.2 ps
   * - Memory to memory, setup at SS
     - -104.8 ps at 893 ps (run 33)
     - no path
     - -72.8 ps (run 33)
     - no path
   * - Memory to register, setup at SS
     - -39.1 ps at 893 ps (run 33)
     - +11.4 ps at 893 ps
     - -7.4 ps (run 33)
     - +35.7 ps
   * - Register to memory, setup at SS
     - +32.2 ps at 893 ps (run 33)
     - +53.7 ps at 893 ps
     - +85.4 ps (run 33)
     - +98.1 ps
   * - Hold at memory inputs, FF
     - +4.6 ps (run 33)
     - +12.3 ps
     - +26.2 ps (run 33)
     - +12.3 ps
   * - Rebuffered cells of setup repair
     - 3,938
     - 3,881
     - 6,037
     - 5,449
   * - Remapped cells of setup repair
     - 0
     - 0
     - 2,811
     - 2,525
   * - Hold buffers
     - 1,929
     - 2,138
     - 3,348
     - 1,922
   * - Cells from synthesis in the final layout
     - 51,947
     - 54,604
     - 62,575
     - 65,405

The repair counts are ``scripts/repair_cells.py`` on each final DEF. The
derivative's flow keeps the setup repair of high effort that rebuilds cones
(``flow/settings_tlsrx_s8.tcl``), so it still remaps 2,525 cells, though its
synthesis now meets 943 ps; a layout with the slice's normal effort was not
tried.

Checksums of this build, which ``make`` gives from commit 107f4ec (the slice's
also from a860ea4):

.. list-table::
   :header-rows: 1

   * - File
     - ``tlsrx``
     - ``tlsrx_s8``
   * - Synthesized netlist
     - 0a27f0ae...
     - f4c6e65b...
   * - Placed DEF
     - e43ae1f6...
     - 1b3650d8...
   * - Final DEF
     - 04db9d9e...
     - c742b900...

The ECO read-back of both final DEFs (``make eco-readback-check``) found the
same clock arrivals as the flow's databases, 0.00 ps apart over 10,771 clock
pins in the slice and 12,818 in the derivative (limit 1 ps), the latter
on both derivative layouts (039054ef... and c742b900...).
