Whole sign-off of release 1.2's base layers
===========================================

``signoff run signoff/tlsrx_base.toml -j 8 --record`` on the layout of commit
0f44cce: release 1.1's RTL with the revision tie pairs (``ID`` 0x544C5302,
commit c7939a9) and the spares stage, with the configuration of commit
e2cc168. The layout is the base that the ECO of run 15 starts from. The run
took 35 minutes and wrote the ``tlsrx_base`` rows of ``runs/signoff.csv``.
Its report folder was kept as ``build/signoff/run14``.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  slack        36 of 36 items passed, 1024 s
   PASS  power        3 of 3 items passed, 1259 s
   PASS  routing      6 of 6 items passed, 1558 s
   PASS  gatesim      24 of 24 items passed, 1690 s
   PASS  ir           2 of 2 items passed, 1792 s
   PASS  drc          3 of 3 items passed, 2060 s
   PASS  mutants      2 of 2 items passed, 2068 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: synth_cells=50333 die_area_um2=45746 core_area_um2=42130 cell_area_um2=8974.1
     power_mw=34.797 period_ns=0.943 setup_slack_ns=0.003831 hold_slack_ns=0.011145
   SIGNOFF PASS tlsrx_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Spare cells
-----------

The spares stage (``flow/spares.tcl``) placed 45 clusters of 17 cells on the
24 um grid, and a second flip-flop on ``clk_cfg`` in the 8 clusters around the
configuration registers: 773 cells, 53 of them flip-flops. The farthest placed
cell lies 28.4 um from the nearest spare of one type (a repair buffer under the
macro wall, from an AO21), against the bound of 30 um. The 231 cells in the
pin channels between the macros are not counted. The spare flip-flops joined
the chains, which now hold 9,967 flip-flops in chains of 622 and 623, and the
tree, which balances the 8 ``clk_cfg`` spares among 339 ``clk_cfg`` registers.
``build/eco/backend/spares.png`` marks the spares (run 15's copy is in
``runs/spares.png``).

The spares cost, against release 1.1 (run 12):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Base layers
   * - Standard cells placed (fill, taps and decap aside)
     - 60,501
     - 61,227 (773 spares, 16 revision ties)
   * - Utilization
     - 48.18%
     - 48.35% (band 47.5% to 48.5%)
   * - Power, workload at TT
     - 34.64 mW
     - 34.80 mW: spare cells 0.07 mW, clock tree 2.13 to 2.20 mW
   * - Flip-flops behind a clock gate
     - 7,940 of 9,914, 80.1%
     - 7,940 of 9,967, 79.7%
   * - SLVT share
     - 16.6%
     - 18.9%

The synthesized netlist has 50,333 cells against 50,744, because the revision
bits reach the ``ID`` read path as signals of their own rather than as
constants. The outline is release 1.1's, since utilization stays in its band.

Worst paths
-----------

Setup at SS and hold at FF, where they bind, from the run's endpoint tables
(``timing/*/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - Setup, clock gate enable, SS
     - +3.8 ps
     - ``evt_ready`` to event queue entry 2's gate: the port's 500 ps budget
       and the gate's setup
   * - Setup, register, SS
     - +10.0 ps
     - ``apply_op[2]`` to ``live[53]`` in the tracker: the slot loop
   * - Setup, ``axi_rdata[2]``, SS
     - +172.8 ps
     - From ``rst_cfg_n``; the ECO's read path joins this endpoint
   * - Hold, FF
     - +11.1 ps
     - Scan link from spare ``spare_14_14_SDFHx1`` to ``u_key_store.address[1]/SI``
   * - Output setup, SS
     - +138.4 ps
     - Event queue to ``evt_data[45]``
   * - Scan shift setup, SS
     - +5,306.2 ps
     - ``axi_araddr[11]`` to ``axi_rdata[9]``

Own checks on the same build (``make own-checks``)
-------------------------------------------------

Outline 1.600:1 and 48.35%; grid tracks M7 20.1% and M6 11.4%; ``clk_core``
insertion 314.6 ps and skew 33.1 ps; ``clk_cfg`` insertion 313.3 ps and skew
16.7 ps; clock slew 75.2 ps at most, both modes, three corners; no shape on
M8, M9, V7 or V8; the abstract loads unchanged; SLVT 18.9%; 66 arcs of the slow
model within 2 ps; the four-state reset check 8 passed (digest 5bcfac22, new
because ``ID`` reads 0x544C5302); the scan flush passed; the floorplan check
passed. All passed.
