# synthesis, place and route, simulation and equivalence tools of the team
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null | head -1)

# synthesis runs its own Tcl script; the flow's stage scripts run in the layout tool
SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit

# leak_price weighs the leakiest threshold twin of a cell as that much larger,
# which keeps the SLVT share under its ceiling
SYNTH_LEAK_PRICE ?= 0.3

# commands of the layout tool that OpenROAD lacks, sourced by the stage scripts
PNR_HOOKS := $(CURDIR)/tools/hooks

TOOL_SETTINGS = $(SYNTH_VERSION) $(PNR_VERSION) $(SYNTH_LEAK_PRICE)
