Metal-only ECO trial on release 1.3
===================================

This run tried the ECO flow on the base layers of release 1.3. It raised the
metal revision from 0x03 to 0x04 through ``make eco`` and signed off the result
with a ``[frozen]`` table, as release 1.2's ECO was (run 15). It ran in a clone of
commit bda6c32, whose sources are those of release 1.3 (the release commit is
53929a1, and the commits after it change documents and test scripts only). The
clone's build folder was a copy of the clean-clone build of run 24, whose final
DEF has the SHA-256 3f8bfb29.... The patch and its sign-off configurations are
not committed, because release 1.3 keeps ``eco/`` empty.

The patch
---------

``eco/revision_0x04.patch`` sets the revision parameter of the configuration
registers to 8'h04 and ``ID`` to 0x544C5304 in the model, the top-level
testbench and the configuration unit bench. The cases were then written again
by ``model/gen_cases.py``, which changed only the ``ID`` read in each of the ten
``program.mem`` files. ``eco/patch.tcl`` lists the revision bits alone:

.. code-block:: tcl

   set patch_revision {
     0 low
     1 low
     2 high
   }

``make eco THREADS=6`` ran without error. Synthesis of the patched copy took
under a minute. The ECO stage moved bits 0 and 1 from their ``TIEHIx1`` to
their ``TIELOx1`` and bit 2 the other way, touched 3 nets
(``u_cfg_regs._0594_``, ``_0598_`` and ``_0599_``) and used no spare cell. The
router routed the 3 nets with 6,957 nets held as special wires, with 0
violations, and moved no neighbour. Five masks change
(``build/eco/backend/masks.txt``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes added
     - Shapes removed
   * - M1
     - 3
     - 3
   * - M2
     - 7
     - 7
   * - M3
     - 2
     - 2
   * - V1
     - 3
     - 3
   * - V2
     - 1
     - 1
   * - M4 to M7, V3 to V6
     - 0
     - 0

Sign-off
--------

The trial's configuration is release 1.2's ECO configuration (commit 44c4116)
with the modes of release 1.3. It reads ``build/eco/design.json``, the ECO's
synthesis, final DEF and GDS, and holds the base layers, ports, pins, outline,
V5, M6, V6 and M7 to ``build/backend/final.def``. A second configuration, the
same at the faster grade, reads the faster grade's limits and constraints.
Four partial runs of ``signoff run CONFIGURATION --only CHECKS -j 6`` were
made, each into a report folder of its own:

.. code-block:: text

   --only frozen,design,bench
   PASS  design       14 of 14 items passed, 58 s
   PASS  bench        15 of 15 items passed, 127 s
   PASS  frozen       8 of 8 items passed, 275 s
   SIGNOFF PARTIAL eco_trial (not signed off): 3 passed

   --only slack,electrical
   PASS  electrical   13 of 13 items passed, 847 s
   PASS  slack        36 of 36 items passed, 848 s
   figures: period_ns=0.943 setup_slack_ns=0.06529 hold_slack_ns=0.008578

   --only routing,equiv
   PASS  equiv        6 of 6 items passed, 114 s
   PASS  routing      6 of 6 items passed, 885 s

   --only slack, faster grade
   PASS  slack        36 of 36 items passed, 853 s
   figures: period_ns=0.893 setup_slack_ns=0.01529 hold_slack_ns=0.008578

The frozen check found 0 changes in each of its eight items. Its figures count
3 nets rerouted and 3 cells removed, with none added, resized or moved. The
removed cells are the three ties whose outputs the patch leaves open. They
stand in the layout, where the base layers are unchanged, but have no
connection in the netlist. Run 15 counted one such cell for its one bit. The
bench ran the patched testbench and cases on the patched RTL, so every ``ID``
read expected 0x544C5304, and the equivalence check proved the ECO'd netlist
against that RTL.

The patch's endpoints are the read data registers ``axi_rdata[0]`` to
``axi_rdata[2]``, whose input gates read the ties. The tie nets are constants
and carry no timed path. Figures are from the endpoint tables of run 24 and
of the trial's slack runs:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3 (run 24)
     - Trial
   * - Setup, SS, 943 ps
     - +65.3 ps
     - +65.3 ps
   * - Setup, SS, 893 ps
     - +15.3 ps
     - +15.3 ps
   * - Hold, FF
     - +8.6 ps
     - +8.6 ps
   * - Setup of ``axi_rdata[0]``, ``[1]``, ``[2]``, SS, 943 ps
     - +161.6, +158.8, +261.0 ps
     - +161.6, +160.6, +261.0 ps
   * - Setup of the same, SS, 893 ps
     - +111.6, +108.8, +211.0 ps
     - +111.6, +110.6, +211.0 ps
   * - Hold of the same, FF
     - +61.2, +61.7, +57.0 ps
     - the same

The build copy
--------------

The copied build did not stand as it was, for two reasons.

The scripts of a fresh clone are newer than a copied build. Every stage stamp
matched the clone by content, but ``make`` found the base's final stage stale
by date (``flow/finish.tcl`` and ``flow/load.tcl``), and with it the views, the
GDS and the pictures. ``make eco`` reads ``build/backend/final.odb`` and
``final.def``, so the final stage's six files were marked current with
``make -t`` before the trial.

The kit's stamp holds the path of the checkout, and ``asap7.lyt`` holds the
absolute path of the build folder's cut LEF, which the GDS merge reads. In the
clone the kit ran again. It wrote the same LEF, ``setRC.tcl`` and
``make_tracks.tcl``, and a ``asap7.lyt`` with the new path. The floorplan
stage's stamp hashes every kit file, so ``make eco`` then rebuilt every layout
stage from the floorplan to the final stage, in about five minutes, before the
ECO stage. The layout stages set their own thread count, and the rebuild gave
the release's files byte for byte: ``final.odb``, ``final.def``
(3f8bfb29...), ``final.v``, ``tlsrx.spef``, ``8_route.odb`` and
``6_detail_place.odb``. The trial therefore ran on the database of release
1.3. No layout stage reads ``asap7.lyt``, and the floorplan stamp can leave it
out:

.. code-block:: diff

   --- a/flow/layout.mk
   +++ b/flow/layout.mk
   @@ -17,7 +17,7 @@ $(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sha256 $(5)
    	$$(call logged,$(LAYOUT_DIR)/$(1).log,$$(LAYOUT_ENV) $$(PNR_RUN) flow/$(2).tcl)
    endef
    
   -$(eval $(call layout_stage,1_floorplan,floorplan,floorplan pins scan,$(SYNTH_NETLIST) $(SYNTH_SDC) $(KIT_FILES),$(SYNTH_NETLIST)))
   +$(eval $(call layout_stage,1_floorplan,floorplan,floorplan pins scan,$(SYNTH_NETLIST) $(SYNTH_SDC) $(filter-out %.lyt,$(KIT_FILES)),$(SYNTH_NETLIST)))
    $(eval $(call layout_stage,2_pdn,pdn,grid,,$(LAYOUT_DIR)/1_floorplan.odb))
    $(eval $(call layout_stage,3_scan_swap,scan_swap,scan,,$(LAYOUT_DIR)/2_pdn.odb))
    $(eval $(call layout_stage,4_place,place,placement,,$(LAYOUT_DIR)/3_scan_swap.odb))

The change shortens the floorplan stamp once, so a build made before it runs
the layout from the floorplan one more time. It is not applied here.

The ECO makefile writes a design file for the mission grade only. The faster
grade's run read ``build/eco/design_fast.json``, written with
``python3 scripts/grade_design.py build/eco/design.json constraints/tlsrx_fast_func.sdc``.

Unchecked
---------

Nothing failed, but the trial is not signed off. These checks were not run:
lock, coverage, mutants, gatesim, size, rtl, structure, crossings, placement,
macros, grid, antenna, power, ir, drc, lvs, corners, parasitics, clocks, sdc,
constrained, exceptions and goals. At the faster grade only slack ran. The own
checks (``make own-checks``) were not run on the ECO'd layout.

The patch is not kept as a test input. Nothing in CI runs ``make eco``, and
the patch's hunks in the cases and benches stop applying as soon as one of
those files changes, so a kept copy would go stale unseen. The patch is the
four edits above and a run of ``model/gen_cases.py``.
