# timing reports of the routed layout with its extracted parasitics
REPORTS_DIR = $(B)/reports
REPORTS_MODES := func shift
REPORTS_CORNERS := ss tt ff
REPORTS_PENDING ?= signoff/pending

# typical corner, the SRAM's single view last
TYPICAL_LIBS := $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) $(MACRO_LIB)

REPORTS_LIBS_ss = $(FLOW_LIBS)
REPORTS_LIBS_tt = $(TYPICAL_LIBS)
REPORTS_LIBS_ff = $(FLOW_FAST_LIBS)
REPORTS_SDC_func = $(B)/synth/$(TOP).sdc
REPORTS_SDC_shift = constraints/shift.sdc

REPORTS_INPUTS = $(B)/final/$(TOP).odb $(B)/final/$(TOP).spef $(B)/synth/$(TOP).sdc constraints/shift.sdc \
  constraints/common.sdc flow/open.tcl flow/reports.tcl scripts/clock_report.tcl flow/settings/floorplan.tcl \
  flow/settings/cts.tcl $(REPORTS_PENDING)

# one session for each mode and corner, with only that corner's libraries
# read. A session that fails leaves the others to run, and the stage fails
# after the summary is written.
REPORTS_TIME = /usr/bin/time -a -o $(REPORTS_DIR)/resources.txt -f '$(1): wall %e s, peak %M kB'

reports_session = $(call REPORTS_TIME,$(1)_$(2)) env FLOW_LIBS="$(REPORTS_LIBS_$(2))" REPORTS_MODE=$(1) \
  REPORTS_CORNER=$(2) REPORTS_SDC=$(REPORTS_SDC_$(1)) REPORTS_PENDING=$(REPORTS_PENDING) \
  $(PNR_RUN) flow/reports.tcl > $(REPORTS_DIR)/$(1)_$(2).log 2>&1 || failed="$$failed $(1)_$(2)";

# the clock report fails on a miss that signoff/pending may list under
# clock_report.
reports_clock = $(call REPORTS_TIME,clock_$(1)) env FLOW_LIBS="$(REPORTS_LIBS_$(1))" \
  CLOCK_REPORT_DB=$(B)/final/$(TOP).odb CLOCK_REPORT_SPEF=$(B)/final/$(TOP).spef \
  CLOCK_REPORT_CORNER=$(2) CLOCK_REPORT_OUT=$(REPORTS_DIR)/clock_$(1).txt \
  $(PNR_RUN) scripts/clock_report.tcl > $(REPORTS_DIR)/clock_$(1).log 2>&1; \
  clock=$$?; \
  grep -s -E '^(PASS|FAIL)' $(REPORTS_DIR)/clock_$(1).txt | sed 's/^/clock report $(1): /' >> $(REPORTS_DIR)/$(TOP).summary; \
  if [ $$clock -ne 0 ]; then \
    if grep -s -q -E '^(PASS|FAIL)' $(REPORTS_DIR)/clock_$(1).txt && \
      awk '$$1 == "clock_report" { listed = 1 } END { exit !listed }' $(REPORTS_PENDING); then \
      echo "clock report $(1): listed in $(REPORTS_PENDING)" >> $(REPORTS_DIR)/$(TOP).summary; \
    else \
      failed="$$failed clock_$(1)"; \
    fi; \
  fi;

REPORTS_STEPS = rm -f $(REPORTS_DIR)/*.txt $(REPORTS_DIR)/*.log $(REPORTS_DIR)/resources.txt $(REPORTS_DIR)/$(TOP).summary && \
  failed=""; \
  $(foreach mode,$(REPORTS_MODES),$(foreach corner,$(REPORTS_CORNERS),$(call reports_session,$(mode),$(corner)))) \
  $(call reports_clock,ss,SS) \
  $(call reports_clock,ff,FF) \
  echo "reports failed:$${failed:- none}" >> $(REPORTS_DIR)/$(TOP).summary; \
  cat $(REPORTS_DIR)/$(TOP).summary $(REPORTS_DIR)/resources.txt; \
  test -z "$$failed"

.PHONY: reports

reports: final
	$(call stage,reports,$(REPORTS_INPUTS),$(PNR_VERSION) $(FLOW_LIBS) $(TYPICAL_LIBS) $(FLOW_FAST_LIBS),summary,REPORTS_STEPS)
