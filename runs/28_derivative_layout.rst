Derivative's layout
===================

Commit 273d870 places the context macros in the fourth column, between
candidate macros 2 and 3, and gives the derivative's stages a setup repair of
high effort that rebuilds cones from their own leaves and goes on where the
clock is out of reach (``flow/settings_tlsrx_s8.tcl``). The netlist is run
26's build. The slice's stages are unchanged: its rebuild with this commit's
flow gave the same synthesized netlist, placed DEF and final DEF as runs 20 to
24 (5c462c68..., d4869da5..., 3f8bfb29...). The derivative's are d43ba067...,
3a81e0fd... and e0d0f0ff... (commit bd8c563, which only moves the synthesis
stamp, rebuilt them).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 27
     - Run 28
   * - Placement, setup at SS, ideal clocks
     - -94.1 ps
     - +33.0 ps
   * - After the tree
     - 
     - -5.6 ps (TNS -15.8 ps)
   * - Global route, setup at SS
     - -113.9 ps
     - +20.1 ps
   * - Global route, hold at FF
     - +9.1 ps
     - +10.1 ps
   * - Final, setup at SS (flow's extraction)
     - 
     - +29.8 ps
   * - Final, hold at FF
     - 
     - +12.1 ps

Global routing left 6 gcell edges over their adjusted capacity, all with free
tracks, and detailed routing ended with no violation. The own checks on the
final layout (``make TOP=tlsrx_s8 check-backend signoff-slvt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - Outline
     - 299.920 x 187.450 um, 1.600:1, 56,220 um2
     - 1.6:1, 59,000 um2
   * - Utilization
     - 48.34% (cells and taps 11,201 um2, macros 14,045 um2)
     - 47.5% to 48.5%
   * - ``clk_core`` insertion and skew
     - 341.4 ps, 39.5 ps (memories 324.9 to 333.0 ps)
     - 350 ps, 80 ps
   * - ``clk_cfg`` insertion and skew
     - 330.9 ps, 17.5 ps
     - 420 ps, 80 ps
   * - Clock slew, both modes, three corners
     - 74.8 ps at most
     - 100 ps
   * - Grid tracks M6, M7
     - 11.4%, 19.9%
     - 20%, 35%
   * - Spare reach
     - 28.30 um at most, 66 clusters, none without logic
     - 30 um
   * - SLVT share
     - 14.4% of instances
     - 28%
   * - M8, M9, V7, V8 shapes
     - none
     - none
   * - Abstract
     - 692 pins, loads unchanged into the seven-layer technology
     -

Cells by origin (``scripts/repair_cells.py``): 62,888 from synthesis, 5,878
rebuffer and 2,150 remap cells of setup repair, 3,446 hold cells, 561 clock
buffers, 384 scan-enable buffers, 75,917 placed in all with taps and fill
aside. Remapping adds cells that the slice's repair avoids, and the utilization
still lies in the band.

The clock insertion of ``clk_core``, 341.4 ps, leaves 8.6 ps under the limit,
against 27.3 ps in the slice: the farthest flip-flop lies about 48 um further
from the south-west pin. Setup margins at the memories, in the flow's own
timing on the final SPEF: the worst memory-launched path (candidate memory to
context memory write data) keeps +32.8 ps at SS with the 35 ps setup margin,
and the memories' inputs keep +95.9 ps of hold at SS and +13.2 ps at FF with
the 20 ps hold margin.
