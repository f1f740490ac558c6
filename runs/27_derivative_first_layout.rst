Derivative's first layout
=========================

The first layout of ``tlsrx_s8`` (commit 7c19aba) took run 26's netlist through
the slice's stages with the derivative's outline, the macro wall in the
slice's order (context macros in the west column, then the five candidate
macros) and the slice's setup repair, which sizes and buffers but rebuilds no
cones. Eight threads; placement took about two minutes and the tree and global
route two and a half.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - TNS
     - Hold at FF
     - Utilization
   * - Detailed placement, ideal clocks
     - -94.1 ps
     - -11,149 ps
     -
     - 47.43%
   * - Global route
     - -113.9 ps
     - -20,774 ps
     - +9.1 ps
     -

The worst placed path ran from candidate memory 4's read data through the
front end to the context memory's write data, over five macro columns, and
ended 35 ps earlier than a register would because of the memories' setup
margin:

.. code-block:: text

   u_front_end.candidate_memory[4]...u_macro/rd_out[24]    239.8 (clock to output, derated)
   ...                                                     (26 cells in the front end)
   u_front_end.context_memory[0]...u_macro/wd_in[63]       922.1 arrival, 828.0 required, -94.1

Every unit missed by about 60 ps beside it: AES engine -64.3 ps, tracker
-59.6 ps, tag checker -57.3 ps, resume marker -62.5 ps. The AES round met
893 ps in the slice, so the cause is not the layout. Synthesis builds the
whole netlist for the period that it reaches once the slot loop misses
(run 26), and the setup repair after the tree judged the clock out of reach
and stopped early, with 548 ends still missing.

Two changes followed (run 28): the context macros move between the candidate
macros, so that every candidate channel lies one channel from their pins, and
the derivative's setup repair goes on past the ends that it cannot close and
also rebuilds cones. The clock tree reached the registers and memories between
256.1 and 327.2 ps in the flow's estimate.
