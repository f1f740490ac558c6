include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: all kit synth model test signoff FORCE
FORCE:

.DEFAULT_GOAL := all

# Two products from one set of sources: the slice tlsrx, one layout signed off at two speed grades,
# and the eight-slot derivative tlsrx_s8 on a layout of its own. TOP chooses the layout that this
# make builds; the slice's build also builds the derivative's, in a folder of its own.
TOP ?= tlsrx
ifeq ($(TOP),tlsrx)
BUILD ?= build
DESIGN_FILE := design.json
# the layout is built at the faster speed grade; the mission grade's constraints differ in the period only
FUNC_SDC := constraints/tlsrx_fast_func.sdc
# each speed grade is signed off by signoff/GRADE.toml under constraints/GRADE_func.sdc
GRADES := tlsrx tlsrx_fast
DERIVATIVES := tlsrx_s8
else ifeq ($(TOP),tlsrx_s8)
BUILD ?= build/tlsrx_s8
DESIGN_FILE := design_s8.json
FUNC_SDC := constraints/tlsrx_s8_func.sdc
GRADES := tlsrx_s8
DERIVATIVES :=
else
$(error TOP is tlsrx or tlsrx_s8, not $(TOP))
endif
export BUILD
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
ASAP7 := $(FLOW_HOME)/platforms/asap7

# the design's RTL, in the order that its design file gives, and the defines that choose the configuration
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
ifeq ($(RTL_FILES),)
$(error $(DESIGN_FILE) names no RTL files)
endif
RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join(f"{name}={value}" for name, value in (json.load(open("$(DESIGN_FILE)")).get("defines") or {}).items()))')

# a stage's inputs by content: the stamp is rewritten only when a hash or a setting changes, so that
# make redoes the stage for a change of content and not of date
define inputs_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "settings: $(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# a command with its output in a log, whose end is shown if it fails
define logged
	@echo "$(1)"
	@$(2) > $(1) 2>&1 || { tail -n 40 $(1); echo "failed: see $(1)"; exit 1; }
endef

# kit: the seven-layer technology LEF and run-time copies of the platform's layer settings

KIT := $(BUILD)/kit
TECH_LEF := $(KIT)/asap7_tech_m7.lef
KIT_FILES := $(TECH_LEF) $(KIT)/setRC.tcl $(KIT)/make_tracks.tcl $(KIT)/asap7.lyt
CELL_LEFS := $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram_256x64.lef

$(KIT)/inputs.sha256: FORCE
	$(call inputs_stamp,kit/setup.tcl $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/setRC.tcl \
	  $(ASAP7)/openRoad/make_tracks.tcl $(ASAP7)/KLayout/asap7.lyt $(CELL_LEFS) $(MACRO_LEFS),$(CURDIR) $$($(OPENROAD) -version))

$(KIT_FILES) &: $(KIT)/inputs.sha256
	$(call logged,$(KIT)/setup.log,KIT_DIR=$(KIT) $(OPENROAD_RUN) kit/setup.tcl)

kit: $(KIT_FILES)

# liberty by corner, every Vt with LVT first; the memories have one typical view for all corners

NLDM := $(ASAP7)/lib/NLDM
corner_libs = $(foreach vt,LVT RVT SLVT,\
  $(NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SLOW := $(call corner_libs,SS)
LIBS_TYPICAL := $(call corner_libs,TT)
LIBS_FAST := $(call corner_libs,FF)
MACRO_LIBS := $(NLDM)/fakeram_256x128.lib $(NLDM)/fakeram_256x64.lib

# synthesis at the slow corner: the netlist and the constraints that the layout reads

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FUNC_SDC_COMMON := constraints/tlsrx_func_common.sdc
SHIFT_SDC := constraints/tlsrx_shift.sdc
SYNTH_SDC := $(SYNTH_DIR)/tlsrx_func.sdc
SYNTH_SHIFT_SDC := $(SYNTH_DIR)/tlsrx_shift.sdc
SLVT_LIMIT := 28

# a grade's functional constraints as one file, the common file in place of the line that sources it
define flatten_sdc
	sed -e '/^source .*tlsrx_func_common\.sdc\]$$/{r $(FUNC_SDC_COMMON)' -e 'd}' $(1) > $(2)
	@if [ "$$(grep -c '^set clk_core_period ' $(2))" != 1 ] || [ "$$(grep -c '^create_clock -name clk_core ' $(2))" != 1 ]; then \
	  echo "$(2): $(1) must set clk_core_period once and source $(FUNC_SDC_COMMON) once"; rm $(2); exit 1; fi
endef

# leakage price of the SLVT twins, which holds their share of instances down
SYNTH_LEAK_PRICE := 0.04

$(SYNTH_DIR)/inputs.sha256: $(TECH_LEF) FORCE
	$(call inputs_stamp,$(RTL_FILES) $(FUNC_SDC) $(FUNC_SDC_COMMON) $(SHIFT_SDC) tools/synth.tcl scripts/cell_report.tcl \
	  $(LIBS_SLOW) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(TOP) $(RTL_DEFINES) $(SYNTH_LEAK_PRICE) $$($(SYNTH_VERSION)))

$(SYNTH_NETLIST) $(SYNTH_SDC) $(SYNTH_SHIFT_SDC) &: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(call logged,$(SYNTH_DIR)/synth.log,SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_DEFINES="$(RTL_DEFINES)" \
	  SYNTH_SDC=$(FUNC_SDC) SYNTH_FILES="$(RTL_FILES)" \
	  SYNTH_LIBS="$(LIBS_SLOW)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) \
	  SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) THREADS=$(THREADS) $(SYNTH_RUN))
	$(call flatten_sdc,$(FUNC_SDC),$(SYNTH_SDC))
	cp $(SHIFT_SDC) $(SYNTH_SHIFT_SDC)
	tclsh scripts/cell_report.tcl $(SYNTH_NETLIST) | tee $(SYNTH_DIR)/reports/units.txt

synth: $(SYNTH_NETLIST)

GRADE_SDC_DIR := $(BUILD)/constraints
$(GRADE_SDC_DIR)/%_func.sdc: constraints/%_func.sdc $(FUNC_SDC_COMMON)
	@mkdir -p $(@D)
	$(call flatten_sdc,$<,$@)

# protocol models, outside CI
model:
	bash protocol/run_models.sh

# layout stages, each saving a database in LAYOUT_DIR; CI runs them through the placed and stitched design,
# and the back end goes on from there to the final views
-include flow/layout.mk
-include flow/backend.mk
-include flow/views.mk
-include flow/eco.mk

# proofs of the RTL
include tests/formal/formal.mk

# memory clock edges against accesses in every bench run, with a checker bound into the design, which
# the bench itself may not hold; the bad input holds each memory's gate open
.PHONY: gate-checks gate-checks-bad
gate-checks:
	bash tests/bench/gate_checks.sh

gate-checks-bad:
	bash tests/bench/gate_checks.sh --bad

# every bench run of both products against the front end before the commit register (commit 5f17312),
# every output port in every cycle; the bad input breaks the commit register's bypass at S1, and must
# fail. Each product's Verilator build takes about 5.5 minutes, so CI does not run it.
.PHONY: writeback-diff writeback-diff-bad
writeback-diff:
	THREADS=$(THREADS) bash tests/bench/writeback_diff.sh 4 8

writeback-diff-bad:
	THREADS=$(THREADS) bash tests/bench/writeback_diff.sh --bad 4

# units of the work tree against a base commit's RTL (release 1.7's by default), each from a reset, with
# registers free and clock gates taken as enables; the bad input breaks the event queue's head after a pop,
# and must fail. Outside CI: the front end alone takes some minutes.
EQUIV_BASE_REF ?= 012af9d
EQUIV_BASE_UNITS ?= tlsrx_front_end tlsrx_resume_marker tlsrx_event_queue
.PHONY: equiv-base equiv-base-bad
equiv-base:
	EQUIV_LIBS="$(LIBS_SLOW) $(MACRO_LIBS)" THREADS=$(THREADS) $(EQUIV_BASE) $(EQUIV_BASE_REF) $(BUILD)/equiv_base \
	  $(EQUIV_BASE_UNITS)

equiv-base-bad:
	EQUIV_LIBS="$(LIBS_SLOW) $(MACRO_LIBS)" THREADS=$(THREADS) $(EQUIV_BASE) --bad $(EQUIV_BASE_REF) \
	  $(BUILD)/equiv_base_bad tlsrx_event_queue

# tests of every landing; each step prints one verdict line, which .ci/run counts, and the derivative's
# steps carry its suffix. A step's output goes to its own log, and its verdict, wall and CPU seconds to
# NAME.time beside it.
TEST_DIR := $(BUILD)/test
ifeq ($(TOP),tlsrx)
TESTS := bench gates formal grades synth cases slot-count
TEST_SUFFIX :=
else
TESTS := bench synth
TEST_SUFFIX := -s8
endif

define verdict
	@mkdir -p $(TEST_DIR)
	@echo "test $(1)$(TEST_SUFFIX): running"
	@TIMEFORMAT='%0R %0U %0S'; status=passed; \
	{ time { $(2); } > $(TEST_DIR)/$(1).log 2>&1; } 2> $(TEST_DIR)/$(1).time || status=failed; \
	read wall user system < $(TEST_DIR)/$(1).time || true; \
	echo "$(1)$(TEST_SUFFIX) $$status $$wall $$((user + system))" > $(TEST_DIR)/$(1).time; \
	if [ $$status = passed ]; then \
	  echo "test $(1)$(TEST_SUFFIX): passed"; \
	else \
	  tail -n 40 $(TEST_DIR)/$(1).log | sed 's/^/$(1)$(TEST_SUFFIX)| /'; \
	  echo "test $(1)$(TEST_SUFFIX): failed, see $(TEST_DIR)/$(1).log"; exit 1; \
	fi
endef

# The steps of both products run side by side and share THREADS: each bench run takes a third, every
# other step a fifth, at least two. The layout stages keep their own eight threads.
TEST_JOBS ?= $(THREADS)
BENCH_THREADS := $(shell echo $$(( $(THREADS) / 3 > 2 ? $(THREADS) / 3 : 2 )))
STEP_THREADS := $(shell echo $$(( $(THREADS) / 5 > 2 ? $(THREADS) / 5 : 2 )))

.PHONY: test-steps print-tests $(addprefix test-,bench gates formal grades synth cases slot-count layout early early-fast equivalence floorplan)
print-tests:
	@echo $(addsuffix $(TEST_SUFFIX),$(TESTS)) $(foreach top,$(DERIVATIVES),\
	  $$($(MAKE) -s --no-print-directory TOP=$(top) BUILD=$(BUILD)/$(top) print-tests))

BENCH_CHECKS := lock,design,bench,coverage,mutants
test-bench:
	$(call verdict,bench,signoff run signoff/$(firstword $(GRADES)).toml -j $(BENCH_THREADS) --only $(BENCH_CHECKS) \
	  --out $(TEST_DIR)/signoff_bench)

test-gates:
	$(call verdict,gates,$(MAKE) --no-print-directory gate-checks)

test-formal:
	$(call verdict,formal,$(MAKE) --no-print-directory formal THREADS=$(STEP_THREADS))

# the faster grade's configuration against the lock, its design file and both grades' constraints as one file
test-grades:
	$(call verdict,grades,{ signoff run signoff/tlsrx_fast.toml --only lock --out $(TEST_DIR)/signoff_fast_lock \
	  && $(MAKE) --no-print-directory check-design-files $(foreach grade,$(SPEED_GRADES),$(GRADE_SDC_DIR)/$(grade)_func.sdc); })

test-synth:
	$(call verdict,synth,$(MAKE) --no-print-directory synth THREADS=$(STEP_THREADS))

# the model's self-test: the slice's cases at 4 slots, every folder of the derivative's runs at 8
test-cases:
	$(call verdict,cases,python3 tests/model/test_model.py)

# the pipeline unit bench built with TLSRX_SLOTS=8
test-slot-count:
	$(call verdict,slot-count,sh tests/unit/slot_count/run.sh)

ifneq ($(wildcard flow/layout.mk),)
TESTS += layout early early-fast equivalence floorplan
EQUIV_DIR := $(BUILD)/equiv
LAYOUT_PLACED_ODB ?= $(LAYOUT_DIR)/6_detail_place.odb
LAYOUT_PLACED_DEF ?= $(LAYOUT_DIR)/6_detail_place.def
LAYOUT_PLACED_NETLIST := $(EQUIV_DIR)/placed.v

$(LAYOUT_PLACED_NETLIST): $(LAYOUT_PLACED_ODB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	$(call logged,$(EQUIV_DIR)/write_netlist.log,LAYOUT_ODB=$< LAYOUT_VERILOG=$@ $(PNR_RUN) scripts/write_netlist.tcl)

test-layout: test-synth
	$(call verdict,layout,$(MAKE) --no-print-directory $(LAYOUT_PLACED_DEF) $(LAYOUT_PLACED_NETLIST) THREADS=$(STEP_THREADS))

ifeq ($(TOP),tlsrx)
test-early: test-layout
	$(call verdict,early,signoff run signoff/tlsrx.toml -j $(STEP_THREADS) --early $(LAYOUT_PLACED_DEF))

test-early-fast: test-layout
	$(call verdict,early-fast,signoff run signoff/tlsrx_fast.toml -j $(STEP_THREADS) --early $(LAYOUT_PLACED_DEF) \
	  --out $(TEST_DIR)/signoff_fast_early)
else
TESTS := $(filter-out early-fast,$(TESTS))
test-early: test-layout
	$(call verdict,early,signoff run signoff/$(TOP).toml -j $(STEP_THREADS) --early $(LAYOUT_PLACED_DEF) \
	  --out $(TEST_DIR)/signoff_early)
endif

test-equivalence: test-layout
	$(call verdict,equivalence,EQUIV_TOP=$(TOP) EQUIV_DEFINES="$(RTL_DEFINES)" EQUIV_FILES="$(RTL_FILES)" EQUIV_LIBS="$(LIBS_SLOW) $(MACRO_LIBS)" THREADS=$(STEP_THREADS) \
	  $(EQUIV_CHECK) $(LAYOUT_PLACED_NETLIST) $(EQUIV_DIR) $(SYNTH_DIR)/stages)

test-floorplan: test-layout
	$(call verdict,floorplan,$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=$(basename $(notdir $(LAYOUT_PLACED_ODB))))
endif

test:
	$(MAKE) --no-print-directory -j $(TEST_JOBS) test-steps

# the derivative, the placement chains and the benches take longest, so they start first
FIRST_TESTS := bench early early-fast equivalence floorplan
test-steps: $(addprefix test-,$(DERIVATIVES) $(filter $(FIRST_TESTS),$(TESTS)) $(filter-out $(FIRST_TESTS),$(TESTS)))

# a derivative's steps, in its own build folder and under the same job limit
.PHONY: $(addprefix test-,$(DERIVATIVES)) $(addprefix all-,$(DERIVATIVES)) $(addprefix signoff-,$(DERIVATIVES))
$(addprefix test-,$(DERIVATIVES)): test-%:
	$(MAKE) --no-print-directory -k TOP=$* BUILD=$(BUILD)/$* test-steps

# every result from the committed files, the derivatives' too
all: kit synth $(if $(LAYOUT_DIR),layout) $(if $(BACKEND_DIR),backend) $(if $(ECO_PATCH),eco) $(addprefix all-,$(DERIVATIVES))

$(addprefix all-,$(DERIVATIVES)): all-%:
	$(MAKE) --no-print-directory TOP=$* BUILD=$(BUILD)/$* all

# full sign-off, outside CI: the command at each speed grade, then the project's own checks of what it
# does not measure, then the same for each derivative; SIGNOFF_FLAGS=--release applies the release bars.
# A sign-off run takes 36 GB, so the runs go one after the other, and the own checks after them, also
# under -j. With -k each part runs whatever the parts before it gave, and the target fails if any did.
SIGNOFF_FLAGS ?=
CHECK_SYNTH ?= $(SYNTH_NETLIST)
CHECK_RTL ?= .
GRADE ?= $(firstword $(GRADES))
SIGNOFF_RUNS := $(addprefix signoff-run-,$(GRADES))
SHARED_CHECKS := signoff-slvt signoff-reset signoff-scan signoff-gating $(if $(filter tlsrx,$(TOP)),check-design-files)
OWN_CHECKS := $(SHARED_CHECKS) compare-views check-backend
.PHONY: signoff-run signoff-grade own-checks $(SIGNOFF_RUNS) $(SHARED_CHECKS) $(addprefix signoff-,$(GRADES)) \
  $(addprefix own-checks-,$(GRADES)) design-files
.NOTPARALLEL: signoff signoff-run $(addprefix signoff-,$(GRADES))

# .NOTPARALLEL keeps signoff's parts in this order; under -k a part that fails leaves the next ones
# to run, so a derivative needs no prerequisite on the slice's parts
signoff: all signoff-run own-checks $(addprefix signoff-,$(DERIVATIVES))
signoff-run: $(SIGNOFF_RUNS)
own-checks: $(OWN_CHECKS)

$(addprefix signoff-,$(DERIVATIVES)): signoff-%: all
	$(MAKE) --no-print-directory -k TOP=$* BUILD=$(BUILD)/$* signoff

$(SIGNOFF_RUNS): signoff-run-%: all
	signoff run signoff/$*.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# one grade alone, with the checks that it shares with the other
signoff-grade: signoff-$(GRADE)
$(foreach grade,$(GRADES),$(eval signoff-$(grade): all signoff-run-$(grade) own-checks-$(grade)))
$(foreach grade,$(GRADES),$(eval own-checks-$(grade): $(SHARED_CHECKS) compare-views-$(grade) check-backend-$(grade)))

# each speed grade's design file is design.json with the grade's clock; design-files writes them anew
SPEED_GRADES := tlsrx tlsrx_fast
check-design-files:
	@for grade in $(SPEED_GRADES); do \
	  file=$$(sed -n 's/^design = "\(.*\)"$$/\1/p' signoff/$$grade.toml); \
	  if [ -z "$$file" ]; then echo "FAIL grade design: signoff/$$grade.toml names no design file"; exit 1; fi; \
	  python3 scripts/grade_design.py design.json constraints/$${grade}_func.sdc $$file || exit 1; \
	done

design-files:
	python3 scripts/grade_design.py design.json constraints/tlsrx_fast_func.sdc > design_fast.json.new
	mv design_fast.json.new design_fast.json

signoff-slvt: all
	tclsh scripts/cell_report.tcl $(LAYOUT_FINAL_DEF) $(SLVT_LIMIT)

# four-state reset check on the RTL and both netlists, and scan shift through every chain of the final layout
signoff-reset: all
	bash scripts/check_reset_x.sh --design $(DESIGN_FILE) --rtl $(CHECK_RTL) --synth $(CHECK_SYNTH) --final $(BACKEND_DIR)/final.v

signoff-scan: all
	bash scripts/check_scan_flush.sh --design $(DESIGN_FILE) $(BACKEND_DIR)/final.v

# share of flip-flops behind a clock gate, by unit, in the synthesized and the final netlist
GATING_ENV = CHECK_TOP=$(TOP) CHECK_LIBS="$(LIBS_SLOW) $(MACRO_LIBS)"
signoff-gating: all
	$(GATING_ENV) CHECK_NETLIST=$(CHECK_SYNTH) $(PNR_RUN) scripts/gating_share.tcl
	$(GATING_ENV) CHECK_NETLIST=$(BACKEND_DIR)/final.v $(PNR_RUN) scripts/gating_share.tcl
