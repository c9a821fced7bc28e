# hand-off views of the final layout for chip integration
VIEWS_CORNERS := ss ff
VIEWS_DIR = $(B)/views

VIEWS_INPUTS = $(B)/final/$(TOP).odb $(B)/synth/$(TOP).sdc constraints/shift.sdc constraints/common.sdc \
  constraints/views.sdc flow/open.tcl flow/views_corner.tcl flow/views.tcl flow/settings/views.tcl flow/settings/floorplan.tcl \
  $(wildcard $(PNR_HOOKS)/views.tcl) scripts/check_views.py scripts/views_manifest.py

# one session a corner, each with only that corner's libraries read, because
# a model written with several corners loaded takes the slow clock to output
# at the fast corner too.
VIEWS_STEPS = rm -rf $(VIEWS_DIR)/work && \
  VIEWS_CORNER=ss $(PNR_RUN) flow/views_corner.tcl 2>&1 | tee $(VIEWS_DIR)/views_ss.log && \
  FLOW_LIBS="$(FLOW_FAST_LIBS)" VIEWS_CORNER=ff $(PNR_RUN) flow/views_corner.tcl 2>&1 | tee $(VIEWS_DIR)/views_ff.log && \
  $(PNR_RUN) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/views.log && \
  $(PYTHON) scripts/check_views.py --lef $(VIEWS_DIR)/$(TOP).lef \
    --verilog $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_physical.v \
    --liberty $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib) \
    --nominal 0.63:100 0.77:0 --clocks clk ring_clk --obstruction-layers M1 M2 M3 M4 M5 M6 M7 --supply-layers M8 M9 \
    | tee $(VIEWS_DIR)/check_views.txt && \
  $(PYTHON) scripts/views_manifest.py --out $(VIEWS_DIR)/$(TOP).manifest $(VIEWS_FILES)

# FILE:VIEW:CORNER of each view
VIEWS_FILES = $(VIEWS_DIR)/$(TOP).lef:abstract:all \
  $(VIEWS_DIR)/$(TOP).v:netlist:all \
  $(VIEWS_DIR)/$(TOP)_physical.v:netlist_physical:all \
  $(VIEWS_DIR)/$(TOP)_func.sdc:constraints_func:all \
  $(VIEWS_DIR)/$(TOP)_shift.sdc:constraints_shift:all \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib:timing:$(corner) \
    $(VIEWS_DIR)/$(TOP)_$(corner).spef:parasitics:$(corner))

.PHONY: views handoff

views: final
	$(call stage,views,$(VIEWS_INPUTS),$(PNR_VERSION) $(FLOW_LIBS) $(FLOW_FAST_LIBS),manifest,VIEWS_STEPS)

# hand-off to chip integration: each timing model is held against the timing
# reports of its corner, and one manifest names every file that integration
# takes, from the build folder.
HANDOFF_DIR = $(B)/handoff
# the reports put this load on every output, and the models are read at it.
PORT_LOAD := 5
MODEL_TOLERANCE := 3

HANDOFF_FILES = $(B)/final/$(TOP).gds:layout:all \
  $(VIEWS_FILES) \
  $(VIEWS_DIR)/check_views.txt:views_check:all \
  $(AUDIT_DIR)/rule_audit.txt:rule_audit:all \
  $(REPORTS_DIR)/$(TOP).summary:timing_summary:all \
  $(foreach mode,$(REPORTS_MODES),$(foreach corner,$(REPORTS_CORNERS),\
    $(REPORTS_DIR)/$(mode)_$(corner).txt:timing_$(mode):$(corner))) \
  $(foreach corner,$(VIEWS_CORNERS),$(REPORTS_DIR)/clock_$(corner).txt:clock_tree:$(corner) \
    $(HANDOFF_DIR)/model_$(corner).txt:model_check:$(corner))

handoff: views reports audit gds
	@mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/$(TOP).manifest
	failed=""; \
	$(foreach corner,$(VIEWS_CORNERS),$(PYTHON) scripts/compare_model.py \
	  --liberty $(VIEWS_DIR)/$(TOP)_$(corner).lib --corner $(corner) \
	  --reports $(foreach mode,$(REPORTS_MODES),$(REPORTS_DIR)/$(mode)_$(corner).txt) \
	  --load $(PORT_LOAD) --tolerance $(MODEL_TOLERANCE) | tee $(HANDOFF_DIR)/model_$(corner).txt || failed="$$failed $(corner)";) \
	test -z "$$failed" || { echo "handoff: timing models that disagree with the reports:$$failed"; exit 1; }
	$(PYTHON) scripts/views_manifest.py --root $(B) --out $(HANDOFF_DIR)/$(TOP).manifest $(HANDOFF_FILES)
