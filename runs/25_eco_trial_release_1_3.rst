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

Memory margins on release 1.3
-----------------------------

The functional constraints of the eight-slot derivative give the clock pin of
every memory a clock uncertainty of 65 ps for setup and 30 ps for hold, the
clock's 30 and 10 ps with 35 and 20 ps of memory margin. The same margins were
applied to the final layout of release 1.3 under its own constraints at both
grades, as an analysis only. ``scripts/memory_margin.tcl`` ran in openroad,
one session for each grade and corner, four sessions side by side at 3 threads.
Each read the kit's LEFs and ``build/backend/final.def`` (3f8bfb29...), one
corner's libraries from the Makefile's lists, the parasitics of run 24's
sign-off (``build/signoff/tlsrx/parasitics/SS.spef``, one extraction for every
corner) and the grade's constraints as one file, which
``make build/constraints/GRADE_func.sdc`` writes:

.. code-block:: text

   MARGIN_LEFS="$TECH_LEF $CELL_LEFS $MACRO_LEFS" MARGIN_DEF=build/backend/final.def \
     MARGIN_SPEF=build/signoff/tlsrx/parasitics/SS.spef MARGIN_SDC=build/constraints/tlsrx_fast_func.sdc \
     MARGIN_CORNER=slow MARGIN_LIBS="$LIBS_SLOW $MACRO_LIBS" MARGIN_SETUP=65 MARGIN_HOLD=30 \
     openroad -no_init -no_splash -threads 3 -exit scripts/memory_margin.tcl

With the constraints as they stand, the sessions gave run 24's figures: setup
+65.3 and +15.3 ps at SS, hold +8.6 ps at FF and +30.6 ps at SS.

A pin's clock uncertainty replaces the clock's in OpenSTA and is not added to
it, so the derivative's values hold both parts, as its constraints say. These
are the uncertainty and slack lines of the worst memory paths at 943 ps, setup
at SS (``candidate_memory[0]`` to ``context_memory[0]``, ``wd_in[61]``) and
hold at FF (``held_word[108]`` to the low key memory's ``wd_in[108]``):

.. code-block:: text

   setup, SS, clock uncertainty alone
    -30.0 1185.1   clock uncertainty
           77.4   slack (MET)
   setup, SS, 65 ps on the memory clock pins
    -65.0 1150.1   clock uncertainty
           42.4   slack (MET)
   hold, FF, clock uncertainty alone
     10.0  221.4   clock uncertainty
           8.6   slack (MET)
   hold, FF, 30 ps on the memory clock pins
     30.0  241.4   clock uncertainty
         -11.4   slack (VIOLATED)

Slack at the 1,114 data inputs of the nine memories:

.. list-table::
   :header-rows: 1

   * - Check
     - Memory inputs as constrained
     - With the margins
     - Inputs below 0
     - Worst of the design with the margins
   * - Setup, SS, 943 ps
     - +77.4 ps
     - +42.4 ps
     - 0
     - +42.4 ps at ``context_memory[0]``, was +65.3 ps at the event queue's head register
   * - Setup, SS, 893 ps
     - +27.4 ps
     - -7.6 ps
     - 9, at the two context memories
     - -7.6 ps at ``context_memory[0]``, was +15.3 ps at the event queue's head register
   * - Hold, FF, both grades
     - +8.6 ps
     - -11.4 ps
     - 44, at seven memories
     - -11.4 ps at the low key memory, the same endpoint as before
   * - Hold, SS, both grades
     - +104.0 ps
     - +84.0 ps
     - 0
     - +30.6 ps at a scan input of the AES engine, unchanged

With the margins the worst setup path of the design moves into the memories at
both grades. At 893 ps three write data inputs of ``context_memory[0]`` and
six of ``context_memory[1]`` miss, on paths from the read data of the
candidate memories. Every hold miss at FF is at a write data input. At the key
store they come from the configuration registers' ``held_word`` (12 inputs
each of the two key memories, 6 of the IV memory and 3 of the hash memory),
and at the candidate memories from the front end's ``buffer_entry[0]`` (5, 2
and 4 inputs). The context memories have none. Release 1.3's layout
would need hold buffers at those inputs, and at 893 ps setup repair on the
path between the candidate and context memories, before it could carry the
derivative's margins.

Every memory figure is an estimate, because the memories' timing views are
typical only. TT, scan shift and the paths from the memories to registers
were not examined, and the derivative's own constraints were not run on this
layout.
