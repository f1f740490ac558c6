Slot loop restructured, layouts at 893 ps
=========================================

The RTL of commit c01c7a8 restructures the slot loop and the other late paths
(specification, Slot loop and Other short paths). Synthesis at 893 ps, high
effort:

.. code-block:: text

   [FLOW-047] the build of effort 3 goal balanced stands; effort 2 goal balanced rates 6.9% worse
   [FLOW-040] 51365 cells, 9883 of them registers, area 18499.9; the clock of 893 ps
   is met with 2 ps to spare, by an estimate of the layout
   u_aes_engine/state[0][3] -> u_aes_engine/state[3][28]                slack 1.6
   u_candidate_tracker/s3_valid -> u_candidate_tracker/s3_gap[29]       slack 2.9
   u_aes_engine/wide -> u_aes_engine/round_key[3][12]                   slack 3.6
   candidate memory rd_out[117] -> context memory wd_in[14]             slack 4.0
   evt_ready -> u_event_queue/head[5]                                    slack 4.8

The slot loop's worst path went from -354.9 ps to +2.9 ps, and the loop now
shares the limit with the AES round, the key expansion and a memory-to-memory
path. ``evt_ready`` reaches only the event queue's head, level and read
pointer. Against commit ce780b2 (run 17) the netlist has 786 more cells and
32 fewer registers, and 177.6 um2 (1.0%) more area.

Trial layouts
-------------

Four layouts led there, each with 8 threads. Runs 19 and 20 are builds of
commit c01c7a8's RTL, run 19 with the flow before commit 058538f.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at SS (flow)
     - Hold at FF
     - Rebuffer / remap / hold cells
     - Utilization
   * - Run 17: release 1.2's RTL
     - -53.7 ps
     - +9.6 ps
     - 7,007 / 2,240 / 2,436
     - 48.8% (placer)
   * - First restructure, medium effort (55,997 cells)
     - +9.8 ps
     - +12.1 ps
     - 4,148 / 718 / 1,330
     - 49.26%
   * - The same at high effort (53,783 cells)
     - +10.1 ps
     - +12.1 ps
     - 3,701 / 1,642 / 1,603
     - 49.2% (placer)
   * - Run 19: commit c01c7a8's RTL, area trimmed (51,365 cells)
     - +10.8 ps
     - +12.2 ps
     - 3,579 / 1,473 / 2,010
     - 48.45%
   * - Run 20: the same, setup repair without remap
     - +9.8 ps
     - +12.3 ps
     - 3,938 / 0 / 1,929
     - 48.38%

The first two layouts overflowed the utilization band (review fault S-01):
the restructure had added 3% of cell area on a die that stays at 45,746 um2.
Sign-off's timing checks on the high-effort layout, at the faster grade, read
setup +19.8 ps at SS and hold +10.2 ps at FF, about 10 ps better than the
flow's extraction. The RTL was then trimmed where timing did not need the new
logic: one view select shared by the tracker and the front end, one adder for
both record-sequence steps with an increment of the high bits, plain additions
off the loop, a byte barrel in place of two shifts, and the firmware word read
from the front end's register instead of a copy. That took 273.7 um2 and 2,418
cells out of synthesis and brought utilization to 48.45%.

Setup repair still rebuilt 1,473 cones of logic (remap cells) in run 19, on
paths that sizing and buffering also mend now that synthesis meets the clock.
Without that move (run 20) the rebuffer and remap cells together fell from
5,052 to 3,938, under the 4,520 that half of release 1.2's 9,039 allows, at
the same setup and hold, and utilization fell to 48.38%. Run 20's layout is the
release's.
