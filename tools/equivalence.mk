# the checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved build folder with its inputs in in/.
EQUIV_THREADS ?= $(THREADS)
EQUIV_WALL_S ?= 2400

# X in the reference comes from reads past the end of small tables, which the
# netlist may fill with any value, so an X of the RTL matches either value.
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(equiv_space),$(equiv_comma) ,$(strip $(FLOW_LIBS)))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: $(EQUIV_WALL_S)
threads: $(EQUIV_THREADS)
report_json: report.json
log_file: eqcheck.log
endef
export EQUIV_JOB

# routed netlist against the placed one: the same registers, and the clock
# tree's copies of each clock gate stand for the gate
define EQUIV_LAYOUT_JOB
input_paths: ['in/placed.v', 'in/net.v']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(equiv_space),$(equiv_comma) ,$(strip $(FLOW_LIBS)))]
registers: paired
cloned_gates: allow
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
budget_wall_s: $(EQUIV_WALL_S)
threads: $(EQUIV_THREADS)
report_json: report.json
log_file: eqcheck.log
endef
export EQUIV_LAYOUT_JOB
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,

# reference from the RTL, scan outputs removed from both sides
EQUIV_REF = $(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(FLOW_LIBS)) --remove-port scan_out \
  --threads $(EQUIV_THREADS) --findings $(1)/ref_findings.txt -o $(1)/in/ref.v $(RTL)

EQUIV_RUN = $(EQUIV) --config job.yaml
