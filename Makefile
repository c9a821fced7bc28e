BUILD ?= build
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3
TOP := azolla_wdn
RTL ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk

B := $(abspath $(BUILD))

# kit views: slow corner in three thresholds, the SRAM last
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := RVT LVT SLVT
CELL_LIBS := $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIB := $(LIB_DIR)/fakeram_256x128.lib
# fast corner for hold, the SRAM's single view in both
FAST_LIBS := $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib) $(MACRO_LIB)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# DFFHQx4 and DFFLQx4 have no scan twin, and the smallest sizes crowd the
# pins. Synthesis uses no scan flop, because they replace the plain flops
# after the floorplan.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*
SYNTH_DONT_USE := $(LAYOUT_DONT_USE) SDF*

export THREADS PLATFORM_DIR TOP
export BUILD_DIR := $(B)
export FLOW_LIBS := $(CELL_LIBS) $(MACRO_LIB)
export FLOW_FAST_LIBS := $(FAST_LIBS)
export FLOW_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)
export FLOW_HOOKS := $(PNR_HOOKS)
export FLOW_DONT_USE := $(LAYOUT_DONT_USE)
export FLOW_PENDING := signoff/pending

# A stage runs again only when the content of its inputs or its settings has
# changed. The sum is kept beside the outputs and written after a clean run.
# inputs are named relative to the build folder, so that a copied build keeps
# its sums.
define stage
	@mkdir -p $(B)/$(1)
	@sum=$$( { echo '$(subst $(B)/,,$(2)) $(3)'; cat $(2); } | sha256sum | cut -c1-64 ); \
	if [ -f $(B)/$(1)/$(TOP).$(4) ] && [ "$$sum" = "$$(cat $(B)/$(1)/inputs.sha256 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(B)/$(1)/inputs.sha256; \
	  start=$$(date +%s); \
	  $($(5)) && echo "$$sum" > $(B)/$(1)/inputs.sha256 && \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(B)/$(1)/runtime.txt; \
	fi
endef

.PHONY: all synth floorplan pdn scan place early-def image check-floorplan regions outline image-final clean-stages

all: place check-floorplan

# synthesis
SYNTH_INPUTS = $(RTL) constraints/func.sdc constraints/common.sdc tools/synth.tcl
SYNTH_SETTINGS = $(TOP) $(FLOW_LIBS) $(FLOW_LEFS) $(SYNTH_DONT_USE) $(TOOL_SETTINGS)
SYNTH_STEPS = SYNTH_OUT=$(B)/synth SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL)" \
  SYNTH_LIBS="$(FLOW_LIBS)" SYNTH_LEFS="$(FLOW_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_SDC=constraints/func.sdc SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
  $(SYNTH_RUN) 2>&1 | tee $(B)/synth/synth.log && \
  awk '/^source constraints\// { while ((getline line < $$2) > 0) print line; next } { print }' \
  constraints/func.sdc > $(B)/synth/$(TOP).sdc

synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(SYNTH_SETTINGS),v,SYNTH_STEPS)

# floorplan, power grid, scan flops, placement
FLOORPLAN_INPUTS = $(B)/synth/$(TOP).v $(B)/synth/$(TOP).sdc flow/open.tcl flow/floorplan.tcl flow/settings/floorplan.tcl
FLOORPLAN_STEPS = $(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(B)/floorplan/floorplan.log

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(PNR_VERSION) $(LAYOUT_DONT_USE),odb,FLOORPLAN_STEPS)

PDN_INPUTS = $(B)/floorplan/$(TOP).odb flow/open.tcl flow/pdn.tcl flow/settings/floorplan.tcl flow/settings/pdn.tcl
PDN_STEPS = $(PNR_RUN) flow/pdn.tcl 2>&1 | tee $(B)/pdn/pdn.log

pdn: floorplan
	$(call stage,pdn,$(PDN_INPUTS),$(PNR_VERSION),odb,PDN_STEPS)

SCAN_INPUTS = $(B)/pdn/$(TOP).odb flow/open.tcl flow/scan_swap.tcl
SCAN_STEPS = $(PNR_RUN) flow/scan_swap.tcl 2>&1 | tee $(B)/scan/scan_swap.log

scan: pdn
	$(call stage,scan,$(SCAN_INPUTS),$(PNR_VERSION),odb,SCAN_STEPS)

PLACE_INPUTS = $(B)/scan/$(TOP).odb $(B)/synth/$(TOP).sdc flow/open.tcl flow/padding.tcl flow/scan_stitch.tcl \
  flow/place.tcl flow/settings/floorplan.tcl flow/settings/place.tcl $(wildcard $(PNR_HOOKS)/place*.tcl) \
  scripts/region_report.py scripts/layout_view.py scripts/layout_image.tcl
PLACE_STEPS = $(PNR_RUN) flow/place.tcl 2>&1 | tee $(B)/place/place.log && \
  $(PYTHON) scripts/region_report.py --def $(B)/place/$(TOP).def --settings flow/settings/floorplan.tcl \
  --lef $(FLOW_LEFS) | tee $(B)/place/regions.txt && \
  QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(B)/place/$(TOP).def LAYOUT_IMAGE=$(B)/place/$(TOP).png \
  $(OPENROAD) -no_splash -exit scripts/layout_image.tcl > $(B)/place/image.log 2>&1

place: scan
	$(call stage,place,$(PLACE_INPUTS),$(PNR_VERSION) $(LAYOUT_DONT_USE),odb,PLACE_STEPS)

# placed DEF for the early sign-off run
early-def: place
	@ls -l $(B)/place/$(TOP).def

# picture of the placed layout
image: place
	@ls -l $(B)/place/$(TOP).png

# picture of the routed layout
image-final: final
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(B)/final/$(TOP).def LAYOUT_IMAGE=$(B)/final/$(TOP).png \
	  $(OPENROAD) -no_splash -exit scripts/routed_image.tcl > $(B)/final/image.log 2>&1 || { tail -5 $(B)/final/image.log; exit 1; }

# floorplan and scan targets of the placed design
check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --def $(B)/place/$(TOP).def --chains $(B)/place/scan_chains.txt \
	  --settings flow/settings/floorplan.tcl flow/settings/pdn.tcl --lef $(FLOW_LEFS) \
	  --synth-cells $(B)/floorplan/synth_area.txt | tee $(B)/place/check_floorplan.txt

regions: place
	@cat $(B)/place/regions.txt

# outline at the starting utilization of the synthesized netlist, held against
# the floorplan's die
outline: floorplan
	$(PYTHON) scripts/outline.py --netlist $(B)/synth/$(TOP).v --lef $(FLOW_LEFS) \
	  --settings flow/settings/floorplan.tcl --def $(B)/floorplan/$(TOP).def | tee $(B)/floorplan/outline.txt

clean-stages:
	rm -rf $(B)/synth $(B)/floorplan $(B)/pdn $(B)/scan $(B)/place $(B)/cts $(B)/cts_repair \
	  $(B)/groute $(B)/droute $(B)/eco $(B)/final $(B)/gds $(B)/views $(B)/reports $(B)/handoff

# unit testbenches, each in its own folder
UNIT_BUILD := $(B)/unit

include tools/simulation.mk
include tests/unit/ring/ring.mk
include tests/unit/stabilizer/stabilizer.mk
include tests/unit/arbiter/arbiter.mk

.PHONY: unit unit-full unit-lifting unit-shrink unit-store unit-store-full

unit: unit-lifting unit-shrink unit-store unit-ring unit-stabilizer unit-arbiter

unit-full: unit-lifting unit-shrink unit-store-full unit-ring unit-stabilizer unit-arbiter

unit-lifting:
	tests/unit/lifting/run.sh $(UNIT_BUILD)/lifting

unit-shrink:
	tests/unit/shrink/run.sh $(UNIT_BUILD)/shrink

# levels 1 and 3 cover the narrowest and the widest ring layout, and the
# overwrite case must stop on the live-row assertion. At W = 2048 every row
# fills its ring position, so the trailing reads of level 1 see a write past a
# row's end. Every width and seed of the three levels runs in unit-full.
STORE_BUILD := $(UNIT_BUILD)/store

unit-store:
	@mkdir -p $(STORE_BUILD)
	$(call SIM_TEST,tb_detail_store,tests/unit/store/files.f,$(call SIM_PARAMETER,LEVEL=1) +width=2048 +seed=1 +rounds=48) \
	  > $(STORE_BUILD)/level1.log 2>&1 || { tail -20 $(STORE_BUILD)/level1.log; exit 1; }
	grep "PASS store level 1" $(STORE_BUILD)/level1.log
	$(call SIM_TEST,tb_detail_store,tests/unit/store/files.f,$(call SIM_PARAMETER,LEVEL=3) +width=2048 +seed=1 +rounds=24) \
	  > $(STORE_BUILD)/level3.log 2>&1 || { tail -20 $(STORE_BUILD)/level3.log; exit 1; }
	grep "PASS store level 3" $(STORE_BUILD)/level3.log
	$(call SIM_TEST,tb_detail_store,tests/unit/store/files.f,$(call SIM_PARAMETER,LEVEL=1) +width=2048 +seed=1 +rounds=20 +trail) \
	  > $(STORE_BUILD)/trail.log 2>&1 || { tail -20 $(STORE_BUILD)/trail.log; exit 1; }
	grep "PASS store level 1" $(STORE_BUILD)/trail.log
	! $(call SIM_TEST,tb_detail_store,tests/unit/store/files.f,$(call SIM_PARAMETER,LEVEL=1) +overwrite +rounds=8) \
	  > $(STORE_BUILD)/overwrite.log 2>&1
	grep -m1 "read asks for" $(STORE_BUILD)/overwrite.log

unit-store-full:
	tests/unit/store/run.sh $(UNIT_BUILD)/store_full

# four-state run of the top: no control output may be unknown after reset
FOURSTATE_BUILD := $(B)/fourstate
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: fourstate

fourstate:
	@mkdir -p $(FOURSTATE_BUILD)
	printf '%s\n' $(RTL) tb/fakeram_256x128.sv tests/fourstate/azolla_wdn_fourstate_tb.sv > $(FOURSTATE_BUILD)/files.f
	echo "$(call SIM_LIBRARY,$(CELL_MODELS))" >> $(FOURSTATE_BUILD)/files.f
	$(call SIM_TEST,azolla_wdn_fourstate_tb,$(FOURSTATE_BUILD)/files.f,) \
	  > $(FOURSTATE_BUILD)/sim.log 2>&1 || { tail -20 $(FOURSTATE_BUILD)/sim.log; exit 1; }
	grep "^TEST PASS" $(FOURSTATE_BUILD)/sim.log

# sign-off runs
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS ?= 6

.PHONY: signoff-quick signoff-mutants signoff-early signoff-routed signoff-routed-func signoff-routed-shift signoff-routed-layout signoff-timing

signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(B)/signoff/quick

signoff-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out $(B)/signoff/mutants

signoff-early: early-def
	signoff run $(SIGNOFF_CONFIG) --early $(B)/place/$(TOP).def -j $(SIGNOFF_JOBS) --out $(B)/signoff/early

# slack on the routed layout, each mode in a run of its own at SS and FF, and
# its macros and supplies in a third, so that make -j 3 runs the three side by
# side. The landing checks take only the third and the project's own timing
# reports (make reports), since sign-off times both modes in the whole run.
signoff-routed: signoff-routed-func signoff-routed-shift signoff-routed-layout

routed_timing := slack
signoff_routed = signoff run $(SIGNOFF_CONFIG) -D modes=$(1) --only $(routed_timing) \
  -j $(SIGNOFF_JOBS) --out $(B)/signoff/routed-$(1)

signoff-routed-func: final
	$(call signoff_routed,func)

signoff-routed-shift: final
	$(call signoff_routed,shift)

signoff-routed-layout: final
	signoff run $(SIGNOFF_CONFIG) --only macros,grid -j $(SIGNOFF_JOBS) --out $(B)/signoff/routed-layout

# timing and electrical rules between layouts
signoff-timing: final
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical -j $(SIGNOFF_JOBS) --out $(B)/signoff/timing

# placed netlist and its equivalence with the RTL
include tools/equivalence.mk

# later stages and checks, one fragment each
include $(sort $(wildcard mk/*.mk))

# whole sign-off: every stage to GDS and the views, the project's own checks,
# then the sign-off command. Each own check runs whatever the others gave, and
# the target fails if any of them or the command fails.
SIGNOFF_WHOLE_JOBS ?= 2
SIGNOFF_WHOLE_OUT ?= $(B)/signoff/whole

.PHONY: signoff

SIGNOFF_ARGS ?=

signoff: gds views
	@failed=""; \
	$(MAKE) --no-print-directory check-floorplan || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory clock-report || failed="$$failed clock-report"; \
	$(MAKE) --no-print-directory reports || failed="$$failed reports"; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	$(MAKE) --no-print-directory audit || failed="$$failed audit"; \
	$(MAKE) --no-print-directory vt-share || failed="$$failed vt-share"; \
	$(MAKE) --no-print-directory scan-sim SCAN_SIM_STAGE=final SCAN_SIM_CHAINS=$(B)/place/scan_chains.txt || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory fourstate || failed="$$failed fourstate"; \
	$(MAKE) --no-print-directory equivalence || failed="$$failed equivalence"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_WHOLE_JOBS) --out $(SIGNOFF_WHOLE_OUT) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	echo "signoff: own checks and sign-off command failed:$${failed:- none}"; \
	test -z "$$failed"

.PHONY: netlist-place netlist-final equivalence equivalence-rtl equivalence-layout

# functional netlists of the placed and the routed layout
write_netlist = mkdir -p $(B)/netlist/$(1) && NETLIST_DB=$(B)/$(1)/$(TOP).odb NETLIST_DIR=$(B)/netlist/$(1) \
  $(PNR_RUN) scripts/write_netlist.tcl > $(B)/netlist/$(1)/netlist.log 2>&1 || { tail -20 $(B)/netlist/$(1)/netlist.log; exit 1; }

netlist-place: place
	$(call write_netlist,place)

netlist-final: final
	$(call write_netlist,final)

# the routed netlist is proved equal to the RTL in two steps: the placed,
# scan-stitched netlist against the RTL with registers free, then the routed
# netlist against the placed one register by register. A direct proof ends
# undecided on the copies of the clock gates that the clock tree makes.
equivalence: equivalence-rtl equivalence-layout

equivalence-rtl: netlist-place
	rm -rf $(B)/equivalence/rtl
	mkdir -p $(B)/equivalence/rtl/in
	$(call EQUIV_REF,$(B)/equivalence/rtl) > $(B)/equivalence/rtl/ref.log 2>&1 || { tail -20 $(B)/equivalence/rtl/ref.log; exit 1; }
	cp $(B)/netlist/place/$(TOP)_functional.v $(B)/equivalence/rtl/in/net.v
	cp -rl $(B)/synth/stages $(B)/equivalence/rtl/in/stages
	printf '%s\n' "$$EQUIV_JOB" > $(B)/equivalence/rtl/job.yaml
	cd $$(realpath $(B)/equivalence/rtl) && $(EQUIV_RUN) > run.log 2>&1 || { tail -30 run.log; exit 1; }
	tail -5 $(B)/equivalence/rtl/run.log

equivalence-layout: netlist-place netlist-final
	rm -rf $(B)/equivalence/layout
	mkdir -p $(B)/equivalence/layout/in
	cp $(B)/netlist/place/$(TOP)_functional.v $(B)/equivalence/layout/in/placed.v
	cp $(B)/netlist/final/$(TOP)_functional.v $(B)/equivalence/layout/in/net.v
	printf '%s\n' "$$EQUIV_LAYOUT_JOB" > $(B)/equivalence/layout/job.yaml
	cd $$(realpath $(B)/equivalence/layout) && $(EQUIV_RUN) > run.log 2>&1 || { tail -30 run.log; exit 1; }
	tail -5 $(B)/equivalence/layout/run.log
