# Hand-off views and the design summary, from the final layouts of both levels

HANDOFF = $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_THREADS = 4
HANDOFF_CORNERS = ss tt ff

# $(call handoff_run,ENVIRONMENT,SCRIPT,LOG): one run of the layout tool
handoff_run = echo "handoff: $(2)"; env $(1) $(PNR) -threads $(HANDOFF_THREADS) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }

# Top's libraries by corner
# The SRAMs have a typical view alone, which every corner takes.
HANDOFF_TOP_LIBS_ss = $(SS_LIBS) $(PORT_SLVT_SS_LIBS) $(TOP_RAM_LIBS) $(PORT_VIEW_DIR)/ipw_port_ss.lib
HANDOFF_TOP_LIBS_tt = $(subst _SS_,_TT_,$(SS_LIBS) $(PORT_SLVT_SS_LIBS)) $(TOP_RAM_LIBS) $(PORT_VIEW_DIR)/ipw_port_tt.lib
HANDOFF_TOP_LIBS_ff = $(subst _SS_,_FF_,$(SS_LIBS) $(PORT_SLVT_SS_LIBS)) $(TOP_RAM_LIBS) $(PORT_VIEW_DIR)/ipw_port_ff.lib

# Constraints by level and mode. The layout-only output budgets of the
# top's routed repair stay behind, since no one outside the flow reads them.
HANDOFF_SDC = $(patsubst constraints/%,$(HANDOFF)/%,$(filter-out %.layout.sdc,$(wildcard constraints/*.sdc)))

HANDOFF_FILES = $(HANDOFF)/ipw_port.gds $(HANDOFF)/ipw_top.gds \
  $(HANDOFF)/ipw_port.lef $(HANDOFF)/ipw_top.lef \
  $(HANDOFF_CORNERS:%=$(HANDOFF)/ipw_port_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF)/ipw_top_%.lib) \
  $(HANDOFF)/ipw_port.v $(HANDOFF)/ipw_top.v $(HANDOFF)/ipw_top_with_port.v \
  $(HANDOFF)/ipw_port.spef $(HANDOFF)/ipw_top.spef \
  $(HANDOFF_SDC)

# The final stages write their netlists beside their databases.
$(PORT_FINAL).v: $(PORT_FINAL).odb
$(TOP_FINAL).v: $(TOP_FINAL).odb

# Copies
$(HANDOFF)/ipw_port.gds: $(PORT_GDS)
$(HANDOFF)/ipw_top.gds: $(TOP_GDS)
$(HANDOFF)/ipw_port.lef: $(PORT_VIEW_DIR)/ipw_port.lef
$(HANDOFF)/ipw_port.v: $(PORT_FINAL).v
$(HANDOFF)/ipw_top.v: $(TOP_FINAL).v
$(HANDOFF_CORNERS:%=$(HANDOFF)/ipw_port_%.lib): $(HANDOFF)/ipw_port_%.lib: $(PORT_VIEW_DIR)/ipw_port_%.lib
$(HANDOFF_SDC): $(HANDOFF)/%.sdc: constraints/%.sdc

$(HANDOFF)/ipw_port.gds $(HANDOFF)/ipw_top.gds $(HANDOFF)/ipw_port.lef $(HANDOFF)/ipw_port.v $(HANDOFF)/ipw_top.v \
$(HANDOFF_CORNERS:%=$(HANDOFF)/ipw_port_%.lib) $(HANDOFF_SDC):
	@mkdir -p $(@D)
	cp $< $@

# The top's netlist instantiates ipw_port as a macro; this one carries the
# partition's netlist ahead of it, for a flat simulation or timing run.
$(HANDOFF)/ipw_top_with_port.v: $(PORT_FINAL).v $(TOP_FINAL).v
	@mkdir -p $(@D)
	cat $^ > $@

# Abstract of the top
$(HANDOFF)/ipw_top.lef: $(TOP_FINAL).odb flow/handoff/top_abstract.tcl flow/ipw_top/outline.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@$(call handoff_run,FLOW_DIR=flow HANDOFF_ODB=$< HANDOFF_TOP_LAYER=$(TOP_ROUTE_TOP_LAYER) HANDOFF_LEF=$@,flow/handoff/top_abstract.tcl,$(HANDOFF_LOGS)/ipw_top_abstract.log)

# Timing views of the top, one corner a run
$(HANDOFF_CORNERS:%=$(HANDOFF)/ipw_top_%.lib): $(HANDOFF)/ipw_top_%.lib: $(TOP_FINAL).odb $(PORT_VIEW_DIR)/ipw_port_%.lib \
  $(TOP_SDC) flow/handoff/top_views.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@$(call handoff_run,PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_ODB=$(TOP_FINAL).odb HANDOFF_CORNER=$* \
	  HANDOFF_LIB_FILES="$(HANDOFF_TOP_LIBS_$*)" SDC_FILE=$(TOP_SDC) HANDOFF_SDC=$(HANDOFF_LOGS)/ipw_top_views_$*.sdc \
	  HANDOFF_LIB=$@,flow/handoff/top_views.tcl,$(HANDOFF_LOGS)/ipw_top_views_$*.log)

# Parasitics
# ASAP7 has one set of extraction rules, with one model, so each level has
# one SPEF, which serves every corner.
$(HANDOFF)/ipw_port.spef: $(PORT_FINAL).odb flow/flat/spef.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@$(call handoff_run,PLATFORM_DIR=$(PLATFORM_DIR) SPEF_ODB=$< SPEF_SOURCE=extract SPEF_FILE=$@,flow/flat/spef.tcl,$(HANDOFF_LOGS)/ipw_port_spef.log)

$(HANDOFF)/ipw_top.spef: $(TOP_FINAL).odb flow/flat/spef.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@$(call handoff_run,PLATFORM_DIR=$(PLATFORM_DIR) SPEF_ODB=$< SPEF_SOURCE=extract SPEF_FILE=$@,flow/flat/spef.tcl,$(HANDOFF_LOGS)/ipw_top_spef.log)

# Design summary
# The target has no prerequisites, so it never starts the flow, and a
# missing database stops it. The cell estimates are the requirements' and
# the corrected plan's (doc/plan.rst, Structure).
SUMMARY_DIR = $(BUILD)/reports
SUMMARY_ENV = FLOW_DIR=flow SUMMARY_PHYSICAL_ONLY="^(TAPCELL|FILLER|DECAP)" SUMMARY_PARTITION=ipw_port \
  SUMMARY_SLVT_SHARE=35 SUMMARY_IR_LIMIT=3 \
  SUMMARY_SPEC_CELLS=196000 SUMMARY_PLAN_PORT_CELLS=38000 SUMMARY_PLAN_TOP_CELLS=60000 \
  SUMMARY_PORT_FIGURES=$(SUMMARY_DIR)/design_summary_ipw_port.tcl \
  SUMMARY_PORT_SIGNOFF=$(SUMMARY_PORT_SIGNOFF) SUMMARY_TOP_SIGNOFF=$(SUMMARY_TOP_SIGNOFF) \
  SUMMARY_TEXT=$(SUMMARY_DIR)/design_summary.txt
SUMMARY_PORT_ODB ?= $(PORT_FINAL).odb
SUMMARY_TOP_ODB ?= $(TOP_FINAL).odb
SUMMARY_PORT_SIGNOFF ?= $(BUILD)/signoff/ipw_port/report.json
SUMMARY_TOP_SIGNOFF ?= $(BUILD)/signoff/ipw_top/report.json

.PHONY: design-summary
design-summary:
	@mkdir -p $(SUMMARY_DIR)
	@rm -f $(SUMMARY_DIR)/design_summary_ipw_port.tcl $(SUMMARY_DIR)/design_summary.txt $(SUMMARY_DIR)/design_summary.txt.new
	@$(call handoff_run,$(SUMMARY_ENV) SUMMARY_LEVEL=port SUMMARY_ODB=$(SUMMARY_PORT_ODB),flow/reports/design_summary.tcl,$(SUMMARY_DIR)/design_summary_ipw_port.log)
	@$(call handoff_run,$(SUMMARY_ENV) SUMMARY_LEVEL=top SUMMARY_ODB=$(SUMMARY_TOP_ODB),flow/reports/design_summary.tcl,$(SUMMARY_DIR)/design_summary_ipw_top.log)
	@cat $(SUMMARY_DIR)/design_summary.txt
