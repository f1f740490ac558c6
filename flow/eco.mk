# metal-only ECO on the base layers: the sources with eco/'s patch, their synthesis, the patch on
# spares in the base's final database, then the final views as for the base

# the stages stand while eco/ holds a patch; a release whose function is merged into the sources has none
ECO_PATCH := $(firstword $(wildcard eco/*.patch))
ifneq ($(ECO_PATCH),)
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_BACKEND := $(ECO_DIR)/backend
ECO_GATES := eco/patch.tcl
BASE_FINAL_ODB := $(BUILD)/backend/final.odb
ECO_COPIED := rtl tb tests model design.json

# a copy of the sources with the patch applied, and a design.json whose paths lead into it
$(ECO_DIR)/src.sha256: FORCE
	$(call inputs_stamp,$(ECO_PATCH) $$(git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f),)

$(ECO_DIR)/design.json: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	python3 scripts/eco_design.py $(ECO_SRC) > $@

ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))' 2>/dev/null)
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

$(ECO_SYNTH_NETLIST): $(ECO_DIR)/design.json $(TECH_LEF) tools/synth.tcl $(FUNC_SDC)
	rm -rf $(ECO_SYNTH_DIR)/stages
	$(call logged,$(ECO_SYNTH_DIR)/synth.log,mkdir -p $(ECO_SYNTH_DIR) && SYNTH_OUT=$(ECO_SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_SDC=$(FUNC_SDC) \
	  SYNTH_FILES="$(ECO_RTL_FILES)" SYNTH_LIBS="$(LIBS_SLOW)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) \
	  SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) THREADS=$(THREADS) $(SYNTH_RUN))

# the patch on spares; the touched nets are routed again on M2 to M5 with the clock nets and every
# net above M5 held as special wires, and the wiring of the regular nets is spliced into the
# patched database
ECO_ENV = $(BACKEND_ENV) BACKEND_BUILD=$(ECO_BACKEND) ECO_BUILD=$(ECO_BACKEND)

$(ECO_BACKEND)/inputs.sha256: FORCE
	$(call inputs_stamp,flow/eco_patch.tcl flow/eco_route.tcl scripts/eco_hold.py scripts/eco_masks.py scripts/def_wiring.py flow/load.tcl $(LAYOUT_SETTINGS) \
	  $(PNR_HOOKS) $(ECO_GATES) $(BASE_FINAL_ODB) $(SYNTH_SDC) $(SYNTH_SHIFT_SDC),)

$(ECO_BACKEND)/10_eco_map.odb $(ECO_BACKEND)/10_eco_map.def &: $(ECO_BACKEND)/inputs.sha256 $(BASE_FINAL_ODB)
	$(call logged,$(ECO_BACKEND)/10_eco_map.log,$(ECO_ENV) ECO_BASE_DB=$(BASE_FINAL_ODB) ECO_PATCH=$(ECO_GATES) \
	  $(PNR_RUN) flow/eco_patch.tcl)

# clock nets and nets with wires on the layers that an ECO keeps are held
ECO_KEPT_LAYERS := V5 M6 V6 M7
$(ECO_BACKEND)/10_eco_held.def: $(ECO_BACKEND)/10_eco_map.def
	python3 scripts/eco_hold.py hold $< $(ECO_BACKEND)/patch_nets.txt $(TECH_LEF) $@ $(ECO_KEPT_LAYERS)

$(ECO_BACKEND)/11_eco_routed.def: $(ECO_BACKEND)/10_eco_held.def
	$(call logged,$(ECO_BACKEND)/11_eco_routed.log,$(ECO_ENV) ECO_ROUTE_STEP=route $(PNR_RUN) flow/eco_route.tcl)

$(ECO_BACKEND)/11_eco_route.def: $(ECO_BACKEND)/11_eco_routed.def
	python3 scripts/eco_hold.py splice $(ECO_BACKEND)/10_eco_map.def $< $(ECO_BACKEND)/patch_nets.txt $@

$(ECO_BACKEND)/11_eco_route.odb: $(ECO_BACKEND)/11_eco_route.def
	$(call logged,$(ECO_BACKEND)/11_eco_route.log,$(ECO_ENV) ECO_ROUTE_STEP=load ECO_LOAD_DEF=$< ECO_LOAD_DB=$@ \
	  $(PNR_RUN) flow/eco_route.tcl)

# final database, netlist, parasitics, GDS and views of the ECO'd layout, by the base's rules
.PHONY: eco
eco: $(ECO_SYNTH_NETLIST) $(ECO_BACKEND)/11_eco_route.odb
	$(MAKE) --no-print-directory BACKEND_DIR=$(ECO_BACKEND) BACKEND_FINAL_SOURCE=11_eco_route backend-views
	$(MAKE) --no-print-directory $(ECO_BACKEND)/masks.txt

# the masks that the ECO changes, by the wiring of its layout against the base's
$(ECO_BACKEND)/masks.txt: $(ECO_BACKEND)/final.def $(BUILD)/backend/final.def scripts/eco_masks.py scripts/def_wiring.py
	python3 scripts/eco_masks.py $(BUILD)/backend/final.def $(ECO_BACKEND)/final.def $(TECH_LEF) > $@.new
	mv $@.new $@
	@tail -n 2 $@
endif

# The ECO's load step on the base's own final DEF must give a database whose clock arrivals, with
# the final stage's extraction, equal the base database's. It needs no patch. ECO_READBACK_DB may
# name another database read back from DEF.
ECO_READBACK_DIR := $(BUILD)/eco/readback
ECO_READBACK_DB ?= $(ECO_READBACK_DIR)/final.odb
ECO_READBACK_LIMIT := 1.0
ECO_READBACK_ENV = $(BACKEND_ENV) ECO_BUILD=$(ECO_READBACK_DIR)

$(ECO_READBACK_DIR)/final.odb: $(BUILD)/backend/final.def flow/eco_route.tcl flow/load.tcl $(KIT)/setRC.tcl
	@mkdir -p $(@D)
	$(call logged,$(ECO_READBACK_DIR)/load.log,$(ECO_READBACK_ENV) ECO_ROUTE_STEP=load ECO_LOAD_DEF=$< ECO_LOAD_DB=$@ \
	  $(PNR_RUN) flow/eco_route.tcl)

# clock arrivals of a database, database and output
define eco_arrivals
	@mkdir -p $(ECO_READBACK_DIR) $(dir $(2))
	$(call logged,$(2:.tsv=.log),$(ECO_READBACK_ENV) ECO_ROUTE_STEP=arrivals ECO_ARRIVALS_DB=$(1) ECO_ARRIVALS=$(2) \
	  $(PNR_RUN) flow/eco_route.tcl)
endef

$(ECO_READBACK_DIR)/base.arrivals.tsv: $(BUILD)/backend/final.odb flow/eco_route.tcl flow/load.tcl $(SYNTH_SDC)
	$(call eco_arrivals,$<,$@)

$(ECO_READBACK_DB:.odb=.arrivals.tsv): $(ECO_READBACK_DB) flow/eco_route.tcl flow/load.tcl $(SYNTH_SDC)
	$(call eco_arrivals,$<,$@)

.PHONY: eco-readback-check
eco-readback-check: $(ECO_READBACK_DIR)/base.arrivals.tsv $(ECO_READBACK_DB:.odb=.arrivals.tsv) scripts/eco_readback.py
	python3 scripts/eco_readback.py $(word 1,$^) $(word 2,$^) $(ECO_READBACK_LIMIT)
