# How each step of the flow calls its tool. Nothing outside tools/ names
# these programs; the flow uses the variables below.

# Synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_REFERENCE = gatesyn ref
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# Layout (OpenROAD commands and Tcl)
PNR = laypnr -no_init -no_splash -exit
PNR_VERSION := $(shell laypnr --version 2>/dev/null)

# Repair settings and reports that the router alone has, by level
PORT_OPTIMIZE_SETTINGS = tools/optimize_port.tcl
PORT_ROUTED_REPAIR = tools/eco_port.tcl
TOP_OPTIMIZE_SETTINGS = tools/optimize_top.tcl
TOP_ROUTED_REPAIR = tools/eco_top.tcl
TOP_EXTRA_REPORT = tools/report_top.tcl

# Equivalence check
EQUIV = eqcheck
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# Simulation
SIM = poppy sim
SIM_VERSION := $(shell poppy --version 2>/dev/null)

# Four-state run of the bench, up to its file list
FOUR_STATE_SIM = $(SIM) --top ipw_tb --seed 1 --timescale 1ns/1ps --build-threads 2 --threads 1 -f

# $(call synthesize,ENVIRONMENT,LOG): one level, with the settings in the environment
synthesize = echo "synthesis: $(2)"; env $(1) THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# $(call layout_stage,ENVIRONMENT,SCRIPT,LOG): one stage of the layout flow
layout_stage = echo "layout: $(2)"; env $(1) $(PNR) -threads $(THREADS) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }

# $(call equivalence_check,WORK,TOP,ODB,STAGES,LIBS,CLOCKS,RTL): a layout stage against the RTL
equivalence_check = echo "equivalence: $(3)"; THREADS=$(THREADS) tools/equiv.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" $(7)

# $(call simulate,FILE_LIST,TOP,LOG): one simulation run, which fails on $error
simulate = echo "simulation: $(3)"; $(SIM) -nospecify --seed 1 --threads 2 --build-threads 2 -f $(1) --top $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
