# clock tree, timing repair after it, and the clock report at both corners
.PHONY: cts cts-repair clock-report

CTS_INPUTS = $(B)/place/$(TOP).odb $(B)/synth/$(TOP).sdc flow/open.tcl flow/padding.tcl flow/cts.tcl \
  flow/settings/floorplan.tcl flow/settings/cts.tcl $(wildcard $(PNR_HOOKS)/cts.tcl)
CTS_STEPS = $(PNR_RUN) flow/cts.tcl 2>&1 | tee $(B)/cts/cts.log

cts: place
	$(call stage,cts,$(CTS_INPUTS),$(PNR_VERSION) $(LAYOUT_DONT_USE),odb,CTS_STEPS)

CTS_REPAIR_INPUTS = $(B)/cts/$(TOP).odb constraints/flow.sdc constraints/common.sdc flow/padding.tcl \
  flow/cts_repair.tcl flow/sram_clock.tcl flow/settings/floorplan.tcl flow/settings/cts.tcl flow/settings/cts_repair.tcl \
  $(wildcard $(PNR_HOOKS)/cts*.tcl)
CTS_REPAIR_STEPS = $(PNR_RUN) flow/cts_repair.tcl 2>&1 | tee $(B)/cts_repair/cts_repair.log

cts-repair: cts
	$(call stage,cts_repair,$(CTS_REPAIR_INPUTS),$(PNR_VERSION) $(LAYOUT_DONT_USE) $(FAST_LIBS),odb,CTS_REPAIR_STEPS)

# one corner a session, so that neither corner's clock takes the other's delays.
CLOCK_REPORT_DB ?= $(B)/cts_repair/$(TOP).odb

clock-report: cts-repair
	@mkdir -p $(B)/clock_report
	CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) CLOCK_REPORT_CORNER=slow CLOCK_REPORT_OUT=$(B)/clock_report/slow.txt \
	  $(PNR_RUN) scripts/clock_report.tcl > $(B)/clock_report/slow.log 2>&1; slow=$$?; \
	CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) CLOCK_REPORT_CORNER=fast CLOCK_REPORT_OUT=$(B)/clock_report/fast.txt \
	  FLOW_LIBS="$(FAST_LIBS)" $(PNR_RUN) scripts/clock_report.tcl > $(B)/clock_report/fast.log 2>&1; fast=$$?; \
	cat $(B)/clock_report/slow.txt $(B)/clock_report/fast.txt 2>/dev/null || { tail -5 $(B)/clock_report/*.log; exit 1; }; \
	test $$slow -eq 0 -a $$fast -eq 0
