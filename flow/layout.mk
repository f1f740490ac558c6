# layout: floorplan, grid, scan, placement; one database a stage

LAYOUT_DIR := $(BUILD)/layout
LAYOUT_ENV = LAYOUT_DESIGN=$(TOP) LAYOUT_BUILD=$(LAYOUT_DIR) LAYOUT_NETLIST=$(SYNTH_NETLIST) LAYOUT_SDC=$(SYNTH_SDC) \
  LAYOUT_TECH_LEF=$(TECH_LEF) LAYOUT_RC=$(KIT)/setRC.tcl LAYOUT_CELL_LEFS="$(CELL_LEFS)" \
  LAYOUT_MACRO_LEFS="$(MACRO_LEFS)" LAYOUT_SLOW_LIBS="$(LIBS_SLOW) $(MACRO_LIBS)" LAYOUT_HOOKS=$(PNR_HOOKS)

# a stage redoes when its script or its sections of the settings change, a derivative's own included
LAYOUT_SETTINGS := flow/settings.tcl $(wildcard flow/settings_$(TOP).tcl)
layout_settings = $(shell awk -v want=" $(1) " '/^\# [a-z]+$$/ {keep = index(want, " " $$2 " ") > 0} keep' $(LAYOUT_SETTINGS) | sha256sum | cut -c1-16)

# stage name, script, settings sections, further inputs
define layout_stage
$(LAYOUT_DIR)/$(1).sha256: FORCE $(4)
	$$(call inputs_stamp,flow/$(2).tcl flow/load.tcl $(PNR_HOOKS) $(4),$$(call layout_settings,inputs timing $(3)))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sha256 $(5)
	$$(call logged,$(LAYOUT_DIR)/$(1).log,$$(LAYOUT_ENV) $$(PNR_RUN) flow/$(2).tcl)
endef

$(eval $(call layout_stage,1_floorplan,floorplan,floorplan pins scan,$(SYNTH_NETLIST) $(SYNTH_SDC) $(filter-out %.lyt,$(KIT_FILES)) flow/pin_order.txt,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,2_pdn,pdn,grid,,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_scan_swap,scan_swap,scan,,$(LAYOUT_DIR)/2_pdn.odb))
$(eval $(call layout_stage,4_place,place,placement,,$(LAYOUT_DIR)/3_scan_swap.odb))
$(eval $(call layout_stage,4_spares,spares,placement spares,flow/spare_reach.tcl,$(LAYOUT_DIR)/4_place.odb))
$(eval $(call layout_stage,5_scan_stitch,scan_stitch,scan,,$(LAYOUT_DIR)/4_spares.odb))
$(eval $(call layout_stage,6_detail_place,detail_place,placement reports,,$(LAYOUT_DIR)/5_scan_stitch.odb))

$(LAYOUT_DIR)/6_detail_place.def: $(LAYOUT_DIR)/6_detail_place.odb

# picture of the placed layout
$(LAYOUT_DIR)/6_detail_place.png: $(LAYOUT_DIR)/6_detail_place.def flow/picture.tcl
	$(call logged,$(LAYOUT_DIR)/picture.log,$(LAYOUT_ENV) LAYOUT_DEF=$< LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_RUN) flow/picture.tcl)

# the placed design and the settings against the floorplan and scan targets
.PHONY: layout layout-place check-floorplan
CHECK_STAGE ?= 6_detail_place
# the pins stand in the order of release 1.4's slice, which scripts/pin_order.py wrote from its final DEF
PIN_ORDER := flow/pin_order.txt
check-floorplan: $(LAYOUT_DIR)/$(CHECK_STAGE).odb $(if $(PIN_ORDER),$(LAYOUT_DIR)/6_detail_place.def)
	@status=0; $(LAYOUT_ENV) LAYOUT_CHECK_STAGE=$(CHECK_STAGE) $(PNR_RUN) scripts/check_floorplan.tcl \
	  > $(LAYOUT_DIR)/check_floorplan.log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL|  )|check_floorplan|Error' $(LAYOUT_DIR)/check_floorplan.log || true; \
	  if [ -n "$(PIN_ORDER)" ]; then python3 scripts/pin_order.py $(LAYOUT_DIR)/6_detail_place.def $(PIN_ORDER) || status=1; fi; \
	  exit $$status

layout-place: $(LAYOUT_DIR)/4_place.odb

layout: $(LAYOUT_DIR)/6_detail_place.png check-floorplan
