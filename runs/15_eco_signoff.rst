Whole sign-off of release 1.2, the metal-only ECO
=================================================

``signoff run signoff/tlsrx.toml -j 8 --record`` on the ECO'd layout of commit
7c1c725: the base layers of run 14 with ``eco/release_1_2.patch`` (``CMD_STATUS``
bit 2 and revision 0x03) made on spares by ``eco/patch.tcl``. It wrote the
``tlsrx`` rows of ``runs/signoff.csv``. The report folder was kept as
``build/signoff/run15``.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 144 s
   PASS  coverage     3 of 3 items passed, 254 s
   PASS  equiv        6 of 6 items passed, 324 s
   PASS  frozen       8 of 8 items passed, 514 s
   PASS  rtl          6 of 6 items passed, 588 s
   PASS  electrical   13 of 13 items passed, 862 s
   PASS  slack        36 of 36 items passed, 869 s
   PASS  power        3 of 3 items passed, 1400 s
   PASS  routing      6 of 6 items passed, 1818 s
   PASS  gatesim      24 of 24 items passed, 1896 s
   PASS  ir           2 of 2 items passed, 2077 s
   PASS  mutants      2 of 2 items passed, 2190 s
   PASS  drc          3 of 3 items passed, 2246 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: synth_cells=51053 die_area_um2=45746 core_area_um2=42130 cell_area_um2=8974.1
     power_mw=34.798 period_ns=0.943 setup_slack_ns=0.003209 hold_slack_ns=0.011139
   SIGNOFF PASS tlsrx: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The patch
---------

``make`` applies the patch to a copy of the sources and synthesizes it, and
the equivalence and RTL checks compare the ECO'd netlist with that synthesis
and that RTL. The frozen check found 0 changes in the base layers (the same
cells in the same places, fill included), the ports, the pins, the outline
and the wiring of V5, M6, V6 and M7; its figures count 69 nets rerouted and
one cell removed from the netlist, with no cell removed from the layout. The
run took 37 minutes. Power is 34.80 mW, as the base's, and the drop 0.35%.
DRC found 0 markers in 96 of the die's 476 windows, the same windows as run
14. Coverage is 100% of lines and 99.8% of branches, and mutants 30 of 30 and
19 of 20 in control logic, the survivor ``entry_push[1]`` as before. The ECO stage (``flow/eco_patch.tcl``) read the base's final
database, found 4 of the patch's signals by their function (the ``CMD_STATUS``
read decode ``u_cfg_regs._0547_``, the write decode of ``CMD``
``u_cfg_regs._0507_``, the command end ``net7647`` and the core's ready and
reset ``net8785``), took the other 11 from register outputs and ports, and
mapped 15 gates and one register onto spares in four neighbouring clusters
around (85 to 137, 40 to 64) um, under the key macros where the configuration
registers sit:

.. list-table::
   :header-rows: 1

   * - Spare type
     - Used
     - Left in the die
   * - ``SDFHx1`` on ``clk_cfg``
     - 1 (``spare_14_17``, the register ``cmd_not_searching``)
     - 7, and 45 on ``clk_core``
   * - ``NOR2x1``
     - 4
     - 41
   * - ``INVx2``
     - 3
     - 87
   * - ``NAND2x1``, ``NOR3x1``
     - 3 each
     - 42 each
   * - ``AOI22x1``, ``AO21x1``
     - 1 each
     - 44 each
   * - Others
     - 0
     - 45 of each type
   * - Revision ties
     - bit 0 moved from its ``TIELOx1`` to its ``TIEHIx1``
     - 7 bits

The 36 nets whose pins changed (15 new patch nets, the tap nets, the spares'
tie nets, the register's scan link, ``axi_rdata[2]``'s old input and revision
bit 0) were routed again, 812 um of wire of which 272 um on the new nets, the
longest 114 um (the read valid behind its port buffer). The router ran in a session where the clock
nets and the 6,961 nets with wires or vias on V5, M6, V6 or M7 were special
nets, which it keeps as they are, and the other nets regular. It routed the 36
nets incrementally on M2 to M5 with 0 violations and moved 33 regular
neighbours below M6 on the way, and the wiring of every regular net was
spliced into the patched database (``scripts/eco_hold.py``).

Masks (``build/eco/backend/masks.txt``, ``scripts/eco_masks.py``): M1 to M5
and V1 to V4 change (M3 943 shapes added and 338 removed, M4 408 and 69, M5
100 and 12, V4 65 and 8); M6,
M7, V5 and V6 and every base layer do not. Sign-off's frozen check held base
layers, ports, pins, outline and the wiring of V5, M6, V6 and M7 to the base's
final DEF.

Worst paths
-----------

Setup at SS and hold at FF, from the run's endpoint tables:

.. list-table::
   :header-rows: 1

   * - Check
     - ECO (run 15)
     - Base (run 14)
     - Path
   * - Setup, clock gate enable, SS
     - +3.2 ps
     - +3.8 ps
     - ``evt_ready`` to event queue entry 2's gate
   * - Setup, slot loop, SS
     - +10.0 ps
     - +10.0 ps
     - ``apply_op[2]`` to ``live[53]`` in the tracker
   * - Setup, ``axi_rdata[2]/D``, SS
     - +144.4 ps
     - +172.8 ps
     - From ``rst_cfg_n``, now through the patch's AO21
   * - Setup, new register's D, SS
     - +98.6 ps
     - (spare, tied)
     - Through the command end
   * - Hold, FF
     - +11.1 ps
     - +11.1 ps
     - Scan link from ``spare_14_14_SDFHx1`` to ``u_key_store.address[1]/SI``
   * - Hold of the patch's endpoints, FF
     - +65.5 ps (``axi_rdata[2]/D``), +98.1 ps (new register's D)
     - 
     - 
   * - Output setup, SS
     - +139.1 ps
     - +138.4 ps
     - Event queue to ``evt_data[45]``

Attempts
--------

This run is the fourth attempt.

The first ECO routed the touched nets in the base's database with the router's
incremental mode. The router rerouted 9 neighbours on V5 and M6, among them a
clock leaf and three memory clock nets, and one memory clock net on V6 and M7,
so sign-off's frozen check failed on those four layers.

The second held every other net as special wires in a session of its own, and
used 24 gates: it built the decode of ``write_address == CMD`` from the 16
write-address registers, which sit in the pin channel, and the command end
from its registers. Mapped to the free NAND3s, two of its gates landed 80 um
away on the east strip, and sign-off's electrical check failed at 19 pins (up
to 393 ps of slew against 320 ps). The simulation that finds signals by their
function then found the base's own nets for that decode and for the command
end, and the patch shrank to 15 gates in four clusters.

The third (run 15 attempt 3, ``build/signoff/run15_attempt3``) passed 28
checks and failed routing at one place: a patch net's M5 patch stood 24 nm
corner to corner from a held net's, which the router had not checked, since it
checks corner spacing only against regular wires. Drawing the held shapes
wider shut 69 cell pins in on M2 and M3, and on M4 and M5 alone it left an
end-of-line violation on M3. Holding only the clock nets and the nets above
M5, as above, lets the router check every rule near the patch.

The flow's own extraction reads the ECO'd database about 6 ps later at every
clock pin than the base's (``clk_core`` insertion 320.2 ps against 314.6 ps),
although the DEF text of every unchanged net and via is the same. The ECO'd
database is read back from DEF, and the layout tool models the resistance of
the vias between the clock port and the root buffer higher there (251 ohm
against 192 ohm on ``clk_core``). Sign-off extracts both from the DEF, and
reads the two within 1 ps at the paths above. The own checks and the timing
models of release 1.2 carry the flow's figure.
