# kit views of the stream
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY_CELLS := fakeram_.*

# wall time and peak memory of each layout run
RESOURCES = /usr/bin/time -f 'wall %e s, peak %M kB' -o $(B)/$(1)/resources.txt

# global route fails on more overfull gcell edges than this. A trial run may
# raise it to reach detailed routing, never a run that is signed off.
ROUTE_OVERFLOW_LIMIT ?= 0
export ROUTE_OVERFLOW_LIMIT

ROUTE_COMMON = flow/open.tcl flow/padding.tcl flow/settings/floorplan.tcl

.PHONY: groute droute eco final gds

GROUTE_INPUTS = $(B)/cts_repair/$(TOP).odb constraints/flow.sdc constraints/common.sdc \
  $(ROUTE_COMMON) flow/groute.tcl flow/settings/groute.tcl $(wildcard $(PNR_HOOKS)/groute.tcl)
GROUTE_STEPS = $(call RESOURCES,groute) $(PNR_RUN) flow/groute.tcl 2>&1 | tee $(B)/groute/groute.log

groute: cts-repair
	$(call stage,groute,$(GROUTE_INPUTS),$(PNR_VERSION) $(LAYOUT_DONT_USE) $(FAST_LIBS) $(ROUTE_OVERFLOW_LIMIT),odb,GROUTE_STEPS)

DROUTE_INPUTS = $(B)/groute/$(TOP).odb constraints/flow.sdc constraints/common.sdc \
  $(ROUTE_COMMON) flow/droute.tcl flow/settings/droute.tcl flow/router_markers.tcl signoff/pending \
  $(wildcard $(PNR_HOOKS)/droute.tcl)
DROUTE_STEPS = $(call RESOURCES,droute) $(PNR_RUN) flow/droute.tcl 2>&1 | tee $(B)/droute/droute.log

droute: groute
	$(call stage,droute,$(DROUTE_INPUTS),$(PNR_VERSION) $(LAYOUT_DONT_USE),odb,DROUTE_STEPS)

ECO_INPUTS = $(B)/droute/$(TOP).odb constraints/flow.sdc constraints/common.sdc \
  $(ROUTE_COMMON) flow/eco.tcl flow/settings/eco.tcl flow/settings/droute.tcl flow/router_markers.tcl \
  signoff/pending $(wildcard $(PNR_HOOKS)/eco.tcl)
ECO_STEPS = $(call RESOURCES,eco) $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(B)/eco/eco.log

eco: droute
	$(call stage,eco,$(ECO_INPUTS),$(PNR_VERSION) $(LAYOUT_DONT_USE) $(FAST_LIBS),odb,ECO_STEPS)

FINAL_INPUTS = $(B)/eco/$(TOP).odb $(ROUTE_COMMON) flow/final.tcl flow/check_routed.tcl flow/settings/final.tcl \
  $(wildcard $(PNR_HOOKS)/final.tcl)
FINAL_STEPS = $(call RESOURCES,final) $(PNR_RUN) flow/final.tcl 2>&1 | tee $(B)/final/final.log

final: eco
	$(call stage,final,$(FINAL_INPUTS),$(PNR_VERSION),def,FINAL_STEPS)

# the merge has its own folder and sum, and its GDS is copied into final/
# for sign-off.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_INPUTS = $(B)/final/$(TOP).def scripts/merge_gds.py
GDS_STEPS = $(call RESOURCES,gds) $(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(B)/final/$(TOP).def \
  --lef $(FLOW_LEFS) --tech $(KLAYOUT_TECH) --cells $(CELL_GDS) --allow-empty '$(GDS_EMPTY_CELLS)' \
  --top $(TOP) --work $(B)/gds --out $(B)/gds/$(TOP).gds 2>&1 | tee $(B)/gds/merge.log && \
  cp $(B)/gds/$(TOP).gds $(B)/final/$(TOP).gds

gds: final
	$(call stage,gds,$(GDS_INPUTS),$(KLAYOUT_TECH) $(CELL_GDS) $(GDS_EMPTY_CELLS),gds,GDS_STEPS)
