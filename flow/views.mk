# the slow timing model's port arcs against the block's own timing of the same layout and parasitics,
# under each speed grade's constraints

VIEWS_DIR := $(BUILD)/views
COMPARE_CORNER ?= slow
COMPARE_LIB ?= $(BACKEND_DIR)/tlsrx_$(COMPARE_CORNER).lib
COMPARE_PORTS ?= in_valid in_data[0] in_flow[7] in_ready out_ready out_valid out_data[127] out_rec_seq[0] \
  evt_ready evt_valid evt_data[8] cfg_phase axi_awvalid axi_wdata[31] axi_rvalid axi_rdata[0]

.PHONY: compare-views $(addprefix compare-views-,$(GRADES))
compare-views: $(addprefix compare-views-,$(GRADES))

$(addprefix compare-views-,$(GRADES)): compare-views-%: $(BACKEND_DIR)/final.odb $(BACKEND_DIR)/tlsrx.spef \
  $(BACKEND_DIR)/views_%.sdc $(COMPARE_LIB)
	@mkdir -p $(VIEWS_DIR)
	@status=0; COMPARE_LIB=$(COMPARE_LIB) COMPARE_CORNER=$(COMPARE_CORNER) COMPARE_PORTS="$(COMPARE_PORTS)" \
	  COMPARE_LIBS="$(view_libs_$(COMPARE_CORNER))" COMPARE_DB=$(BACKEND_DIR)/final.odb \
	  COMPARE_SDC=$(BACKEND_DIR)/views_$*.sdc COMPARE_SPEF=$(BACKEND_DIR)/tlsrx.spef \
	  $(PNR_RUN) scripts/compare_views.tcl > $(VIEWS_DIR)/compare_$*_$(COMPARE_CORNER).log 2>&1 || status=$$?; \
	  if grep -q '^port ' $(VIEWS_DIR)/compare_$*_$(COMPARE_CORNER).log; then \
	    sed -n '/^port /,$$p' $(VIEWS_DIR)/compare_$*_$(COMPARE_CORNER).log | grep -v '^\['; \
	  else \
	    grep -E '^(PASS|FAIL) ' $(VIEWS_DIR)/compare_$*_$(COMPARE_CORNER).log || tail -n 20 $(VIEWS_DIR)/compare_$*_$(COMPARE_CORNER).log; \
	  fi; \
	  if [ $$status -ne 0 ]; then echo "compare-views-$* failed, see $(VIEWS_DIR)/compare_$*_$(COMPARE_CORNER).log"; fi; exit $$status
