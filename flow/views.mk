# each corner's timing model's port arcs against the block's own timing of the same layout and
# parasitics at that corner, under each speed grade's constraints

VIEWS_DIR := $(BUILD)/views
COMPARE_PORTS ?= in_valid in_data[0] in_flow[7] in_ready out_ready out_valid out_data[127] out_rec_seq[0] \
  evt_ready evt_valid evt_data[8] cfg_phase axi_awvalid axi_wdata[31] axi_rvalid axi_rdata[0]
COMPARE_CORNERS := slow typical fast
COMPARE_CHECKS := $(foreach grade,$(GRADES),$(foreach corner,$(COMPARE_CORNERS),compare-views-$(grade)-$(corner)))

.PHONY: compare-views $(addprefix compare-views-,$(GRADES)) $(COMPARE_CHECKS)
compare-views: $(COMPARE_CHECKS)
$(foreach grade,$(GRADES),$(eval compare-views-$(grade): $(filter compare-views-$(grade)-%,$(COMPARE_CHECKS))))

# the grade's name comes first, the corner last
$(COMPARE_CHECKS): compare-views-%: $(BACKEND_DIR)/final.odb $(BACKEND_DIR)/$(TOP).spef $(BACKEND_VIEWS) \
  $(foreach grade,$(GRADES),$(BACKEND_DIR)/views_$(grade).sdc)
	@mkdir -p $(VIEWS_DIR)
	@grade=$(firstword $(subst -, ,$*)); corner=$(lastword $(subst -, ,$*)); log=$(VIEWS_DIR)/compare_$*.log; status=0; \
	  COMPARE_DESIGN=$(TOP) COMPARE_LIB=$(BACKEND_DIR)/$(TOP)_$$corner.lib COMPARE_CORNER=$$corner \
	  COMPARE_PORTS="$(COMPARE_PORTS)" COMPARE_LIBS="$(view_libs_$(lastword $(subst -, ,$*)))" \
	  COMPARE_DB=$(BACKEND_DIR)/final.odb COMPARE_SDC=$(BACKEND_DIR)/views_$$grade.sdc \
	  COMPARE_SPEF=$(BACKEND_DIR)/$(TOP).spef $(PNR_RUN) scripts/compare_views.tcl > $$log 2>&1 || status=$$?; \
	  if grep -q '^port ' $$log; then \
	    sed -n '/^port /,$$p' $$log | grep -v '^\['; \
	  else \
	    grep -E '^(PASS|FAIL) ' $$log || tail -n 20 $$log; \
	  fi; \
	  if [ $$status -ne 0 ]; then echo "compare-views-$* failed, see $$log"; fi; exit $$status
