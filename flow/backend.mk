# back end: clock tree, routing, ECO, the final views and the checks of what sign-off does not measure

BACKEND_DIR := $(BUILD)/backend
BACKEND_ENV = $(LAYOUT_ENV) BACKEND_BUILD=$(BACKEND_DIR) BACKEND_FAST_LIBS="$(LIBS_FAST) $(MACRO_LIBS)" \
  BACKEND_SHIFT_SDC=$(SYNTH_SHIFT_SDC) BACKEND_RCX_RULES=$(ASAP7)/rcx_patterns.rules
BACKEND_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

LAYOUT_FINAL_DEF := $(BACKEND_DIR)/final.def
LAYOUT_GDS := $(BACKEND_DIR)/$(TOP).gds

# stage name, script, settings, previous database, further environment
define backend_stage
$(BACKEND_DIR)/$(1).sha256: FORCE $(KIT)/setRC.tcl $(SYNTH_SDC) $(SYNTH_SHIFT_SDC)
	$$(call inputs_stamp,flow/$(2).tcl flow/load.tcl flow/spare_reach.tcl $(LAYOUT_SETTINGS) $(PNR_HOOKS) $(KIT)/setRC.tcl $(SYNTH_SDC) $(SYNTH_SHIFT_SDC),$(3))

$(BACKEND_DIR)/$(1).odb: $(BACKEND_DIR)/$(1).sha256 $(4)
	$$(call logged,$(BACKEND_DIR)/$(1).log,$$(BACKEND_ENV) $(5) $$(PNR_RUN) flow/$(2).tcl)
endef

$(eval $(call backend_stage,7_cts,cts,cts,$(LAYOUT_DIR)/6_detail_place.odb,))
$(eval $(call backend_stage,8_global_route,route,global,$(BACKEND_DIR)/7_cts.odb,BACKEND_ROUTE_STEP=global))
$(eval $(call backend_stage,8_route,route,detailed,$(BACKEND_DIR)/8_global_route.odb,BACKEND_ROUTE_STEP=detailed))
$(eval $(call backend_stage,9_eco,eco,eco,$(BACKEND_DIR)/8_route.odb,))

# final database, DEF, netlist, parasitics and the constraints as timed
BACKEND_FINAL_SOURCE ?= 9_eco
BACKEND_FINAL := $(addprefix $(BACKEND_DIR)/,final.odb final.def final.v $(TOP).spef $(TOP)_func.sdc $(TOP)_shift.sdc)
$(BACKEND_FINAL) &: $(BACKEND_DIR)/$(BACKEND_FINAL_SOURCE).odb flow/finish.tcl flow/load.tcl
	$(call logged,$(BACKEND_DIR)/finish.log,$(BACKEND_ENV) BACKEND_FINAL_SOURCE=$(BACKEND_FINAL_SOURCE) $(PNR_RUN) flow/finish.tcl)

# abstract and timing models, each corner in a session of its own, from constraints without the
# port drivers
$(BACKEND_DIR)/views.sdc: $(SYNTH_SDC)
	grep -v '^set_driving_cell' $< > $@
	@if grep -q set_driving_cell $@; then echo "$@ still sets a driving cell"; rm $@; exit 1; fi

# the same constraints of each speed grade, against which the models are compared
$(BACKEND_DIR)/views_%.sdc: $(GRADE_SDC_DIR)/%_func.sdc
	grep -v '^set_driving_cell' $< > $@
	@if grep -q set_driving_cell $@; then echo "$@ still sets a driving cell"; rm $@; exit 1; fi

$(BACKEND_DIR)/$(TOP).lef: $(BACKEND_DIR)/final.odb flow/views.tcl
	$(call logged,$(BACKEND_DIR)/views_abstract.log,$(LAYOUT_ENV) BACKEND_BUILD=$(BACKEND_DIR) BACKEND_VIEW=abstract \
	  $(PNR_RUN) flow/views.tcl)

view_libs_slow := $(LIBS_SLOW) $(MACRO_LIBS)
view_libs_typical := $(LIBS_TYPICAL) $(MACRO_LIBS)
view_libs_fast := $(LIBS_FAST) $(MACRO_LIBS)
BACKEND_VIEWS := $(foreach corner,slow typical fast,$(BACKEND_DIR)/$(TOP)_$(corner).lib)

$(BACKEND_VIEWS): $(BACKEND_DIR)/$(TOP)_%.lib: $(BACKEND_DIR)/final.odb $(BACKEND_DIR)/$(TOP).spef $(BACKEND_DIR)/views.sdc flow/views.tcl
	$(call logged,$(BACKEND_DIR)/views_$*.log,$(LAYOUT_ENV) BACKEND_BUILD=$(BACKEND_DIR) BACKEND_VIEW=$* \
	  BACKEND_VIEW_LIBS="$(view_libs_$*)" BACKEND_VIEW_SDC=$(BACKEND_DIR)/views.sdc $(PNR_RUN) flow/views.tcl)

# GDS with the kit's cells; the memories stay black boxes
$(LAYOUT_GDS): $(LAYOUT_FINAL_DEF) flow/gds.py $(KIT)/asap7.lyt
	$(call logged,$(BACKEND_DIR)/gds.log,BACKEND_DESIGN=$(TOP) BACKEND_DEF=$< BACKEND_GDS=$@ BACKEND_LYT=$(KIT)/asap7.lyt \
	  BACKEND_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" BACKEND_CELL_GDS="$(CELL_GDS)" $(BACKEND_PYTHON) flow/gds.py)

$(BACKEND_DIR)/$(TOP).png: $(LAYOUT_FINAL_DEF) flow/picture.tcl
	$(call logged,$(BACKEND_DIR)/picture.log,$(LAYOUT_ENV) LAYOUT_DEF=$< LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_RUN) flow/picture.tcl)

# the same, with the spare cells marked and those that a patch uses told apart
PICTURE_RESOLUTION := $(shell awk '$$2 == "image_resolution" {print $$3}' flow/settings.tcl)
$(BACKEND_DIR)/spares.png: $(BACKEND_DIR)/$(TOP).png $(LAYOUT_FINAL_DEF) scripts/mark_spares.py
	python3 scripts/mark_spares.py $(LAYOUT_FINAL_DEF) $< $@ $(PICTURE_RESOLUTION) $(wildcard $(BACKEND_DIR)/patch.rpt)

.PHONY: backend backend-global backend-views
backend-global: $(BACKEND_DIR)/8_global_route.odb
	@head -n 4 $(BACKEND_DIR)/8_global_route.rpt
	@grep -E 'GRT-9010|GRT-9038.*Overflow:' $(BACKEND_DIR)/8_global_route.log | tail -n 1

backend-views: $(BACKEND_FINAL) $(LAYOUT_GDS) $(BACKEND_DIR)/$(TOP).lef $(BACKEND_VIEWS) $(BACKEND_DIR)/$(TOP).png \
  $(BACKEND_DIR)/spares.png

backend: backend-views

# own checks on the final layout; each prints its verdicts and fails when over its limit or unable to run
CHECK_ENV = LAYOUT_TECH_LEF=$(TECH_LEF) LAYOUT_CELL_LEFS="$(CELL_LEFS)" LAYOUT_MACRO_LEFS="$(MACRO_LEFS)" \
  CHECK_DEF=$(LAYOUT_FINAL_DEF) CHECK_SPEF=$(BACKEND_DIR)/$(TOP).spef
CHECKS_DIR := $(BACKEND_DIR)/checks

define backend_check
	@mkdir -p $(CHECKS_DIR)
	@status=0; $(2) > $(CHECKS_DIR)/$(1).log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL|N/A|over) ' $(CHECKS_DIR)/$(1).log || tail -n 20 $(CHECKS_DIR)/$(1).log; \
	  if [ $$status -ne 0 ]; then echo "check $(1) failed, see $(CHECKS_DIR)/$(1).log"; fi; exit $$status
endef

# checks that read the functional constraints run once for each speed grade; the shift mode's
# constraints are the same for both, so its clock slew is checked once
CORNERS := slow typical fast
grade_checks = check-clock-tree-$(1) $(foreach corner,$(CORNERS),check-clock-slew-$(1)-func-$(corner))
GRADE_CHECKS := $(foreach grade,$(GRADES),$(call grade_checks,$(grade)))
SHIFT_SLEW_CHECKS := $(foreach corner,$(CORNERS),check-clock-slew-shift-$(corner))
LAYOUT_CHECKS := check-outline check-grid-tracks check-spare-reach $(SHIFT_SLEW_CHECKS) check-gds-layers check-abstract

.PHONY: check-backend check-clock-tree check-clock-slew $(GRADE_CHECKS) $(LAYOUT_CHECKS) \
  $(addprefix check-backend-,$(GRADES))
check-backend: $(LAYOUT_CHECKS) $(GRADE_CHECKS)
$(foreach grade,$(GRADES),$(eval check-backend-$(grade): $(LAYOUT_CHECKS) $(call grade_checks,$(grade))))
check-clock-tree: $(addprefix check-clock-tree-,$(GRADES))
check-clock-slew: $(filter check-clock-slew-%,$(GRADE_CHECKS)) $(SHIFT_SLEW_CHECKS)

check-outline: $(LAYOUT_FINAL_DEF)
	$(call backend_check,outline,$(CHECK_ENV) $(PNR_RUN) scripts/check_outline.tcl)

check-grid-tracks: $(LAYOUT_FINAL_DEF)
	$(call backend_check,grid_tracks,$(CHECK_ENV) $(PNR_RUN) scripts/check_grid_tracks.tcl)

check-spare-reach: $(LAYOUT_FINAL_DEF)
	$(call backend_check,spare_reach,$(CHECK_ENV) $(PNR_RUN) scripts/check_spare_reach.tcl)

$(addprefix check-clock-tree-,$(GRADES)): check-clock-tree-%: $(BACKEND_FINAL)
	$(call backend_check,clock_tree_$*,$(CHECK_ENV) CHECK_SDC=constraints/$*_func.sdc CHECK_LIBS="$(view_libs_slow)" \
	  $(PNR_RUN) scripts/check_clock_tree.tcl)

# every corner that sign-off times; the grade's name comes first
$(filter check-clock-slew-%,$(GRADE_CHECKS)): check-clock-slew-%: $(BACKEND_FINAL)
	$(call backend_check,clock_slew_$*,$(CHECK_ENV) CHECK_MODE=func CHECK_CORNER=$(lastword $(subst -, ,$*)) \
	  CHECK_SDC=constraints/$(firstword $(subst -, ,$*))_func.sdc CHECK_LIBS="$(view_libs_$(lastword $(subst -, ,$*)))" \
	  $(PNR_RUN) scripts/check_clock_slew.tcl)

$(SHIFT_SLEW_CHECKS): check-clock-slew-shift-%: $(BACKEND_FINAL)
	$(call backend_check,clock_slew_shift-$*,$(CHECK_ENV) CHECK_MODE=shift CHECK_CORNER=$* CHECK_SDC=$(SHIFT_SDC) \
	  CHECK_LIBS="$(view_libs_$*)" $(PNR_RUN) scripts/check_clock_slew.tcl)

check-gds-layers: $(LAYOUT_GDS)
	$(call backend_check,gds_layers,$(BACKEND_PYTHON) scripts/check_gds_layers.py $(LAYOUT_GDS) $(KIT)/asap7.lyt)

check-abstract: $(BACKEND_DIR)/$(TOP).lef
	$(call backend_check,abstract,LAYOUT_TECH_LEF=$(TECH_LEF) CHECK_LEF=$< $(PNR_RUN) scripts/check_abstract.tcl)


# memory paths by class (memory or register at each end) at the slow and the fast corner, for the run records
MEMORY_PATHS := $(foreach grade,$(GRADES),$(foreach corner,slow fast,memory-paths-$(grade)-$(corner)))
.PHONY: memory-paths $(MEMORY_PATHS)
memory-paths: $(MEMORY_PATHS)
$(MEMORY_PATHS): memory-paths-%: $(BACKEND_FINAL)
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_ENV) CHECK_CORNER=$(lastword $(subst -, ,$*)) CHECK_SDC=constraints/$(firstword $(subst -, ,$*))_func.sdc \
	  CHECK_LIBS="$(view_libs_$(lastword $(subst -, ,$*)))" $(PNR_RUN) scripts/memory_paths.tcl \
	  > $(CHECKS_DIR)/memory_paths_$*.log 2>&1
	@grep -E '^(corner|memory derates|class) ' $(CHECKS_DIR)/memory_paths_$*.log

# the flow's slack against sign-off's at sign-off's worst endpoints, on the final layout, with the
# router's extraction as the ECO runs it, with the kit's via resistances, and as the final SPEF;
# CORRELATE_SIGNOFF is a sign-off run's output folder
CORRELATE_SIGNOFF ?= build/signoff/$(TOP)
.PHONY: correlate
correlate: $(BACKEND_DIR)/final.odb
	@mkdir -p $(CHECKS_DIR)
	@for extraction in router router_vias spef; do \
	  $(BACKEND_ENV) CORRELATE_TIMING=$(CORRELATE_SIGNOFF)/timing CORRELATE_DB=$< CORRELATE_EXTRACTION=$$extraction \
	    $(PNR_RUN) scripts/correlate_timing.tcl > $(CHECKS_DIR)/correlate_$$extraction.log 2>&1 \
	    || { tail -n 20 $(CHECKS_DIR)/correlate_$$extraction.log; exit 1; }; \
	  grep -E '^(SUMMARY|FAIL) ' $(CHECKS_DIR)/correlate_$$extraction.log; \
	done
