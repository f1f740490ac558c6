Release 1.2's RTL at the faster grade
=====================================

Synthesis and a layout of commit ce780b2 (release 1.2's function merged into
the sources) with the faster grade's constraints, 893 ps, to see where the
clock is lost. Synthesis missed its estimate by 355 ps and relaxed the whole
clock (FLOW-042):

.. code-block:: text

   [FLOW-040] 50579 cells, 9915 of them registers, area 18322.3; the clock of 893 ps
   is missed by 355 ps, by an estimate of the layout
   u_candidate_tracker/s3_valid -> u_candidate_tracker/s3_gap[23]       slack -354.9
   u_candidate_tracker/s3_valid -> u_candidate_tracker/s3_gap[31]       slack -352.4
   u_candidate_tracker/s3_valid -> u_candidate_tracker/s3_gap[22]       slack -352.3
   u_candidate_tracker/s3_valid -> u_candidate_tracker/apply_boundary[31] slack -351.3
   rst_core_n -> u_cfg_regs/data[1][25]                                 slack -218.5
   evt_ready (event port, four paths)                                    no miss shown

The four latest paths between registers all lie in the slot loop, from the S3
beat registers through the loss terms and the boundary sums. The estimate at
943 ps had named a tag checker path (``quotient`` to ``record_seq``) as the
latest, because a relaxed build puts slow adders anywhere. Run 12 and the
README of release 1.2 had named the slot loop as the path that missed 943 ps
by 270 ps, which that estimate did not show.

The layout (flow of ce780b2, 8 threads) closed no better than synthesis
allowed. Setup at SS in the flow's extraction missed by 53.7 ps, TNS
-21,021 ps, every one of the 20 worst endpoints a ``live`` or ``retired``
register of the tracker; hold at FF was +9.6 ps. Repair added 7,007 rebuffer
and 2,240 remap cells, and utilization reached 48.8% (the placer's figure).
The slot loop had to be restructured before any layout at 893 ps could close.
