# rule audit of the routed database
AUDIT_DEF ?= $(B)/final/$(TOP).def
AUDIT_DIR := $(B)/audit

.PHONY: audit vt-share scan-sim

audit:
	@mkdir -p $(AUDIT_DIR)
	$(PYTHON) scripts/rule_audit.py --def $(AUDIT_DEF) --lef $(FLOW_LEFS) --settings flow/settings/floorplan.tcl \
	  --padding flow/padding.tcl --sdc constraints/func.sdc | tee $(AUDIT_DIR)/rule_audit.txt

# threshold flavours of the routed layout, against the specification's SLVT limit
VT_SHARE_DEF ?= $(B)/final/$(TOP).def
SLVT_LIMIT := 25

vt-share:
	@mkdir -p $(AUDIT_DIR)
	$(PYTHON) scripts/vt_share.py --def $(VT_SHARE_DEF) --lef $(FLOW_LEFS) --slvt-limit $(SLVT_LIMIT) \
	  | tee $(AUDIT_DIR)/vt_share.txt

# scan shift simulation of a stage's netlist against its chain list
SCAN_SIM_STAGE ?= place
SCAN_SIM_CHAINS ?= $(B)/$(SCAN_SIM_STAGE)/scan_chains.txt
SCAN_SIM_DIR := $(B)/scan_sim
SCAN_SIM_JOBS ?= 3

scan-sim:
	@mkdir -p $(SCAN_SIM_DIR)
	NETLIST_DB=$(B)/$(SCAN_SIM_STAGE)/$(TOP).odb NETLIST_DIR=$(SCAN_SIM_DIR) \
	  $(PNR_RUN) scripts/write_netlist.tcl > $(SCAN_SIM_DIR)/netlist.log 2>&1 || { tail -20 $(SCAN_SIM_DIR)/netlist.log; exit 1; }
	$(PYTHON) tests/scan/run_scan.py --netlist $(SCAN_SIM_DIR)/$(TOP).v --chains $(SCAN_SIM_CHAINS) \
	  --libs $(CELL_LIBS) --macro-model tb/fakeram_256x128.sv --build $(SCAN_SIM_DIR) --jobs $(SCAN_SIM_JOBS) \
	  | tee $(SCAN_SIM_DIR)/scan_sim.txt
