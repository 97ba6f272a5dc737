# ipw_top: partition views, synthesis through detailed placement, checks and picture

TOP_DIR ?= $(BUILD)/ipw_top
TOP_LOGS = $(TOP_DIR)/logs
TOP_REPORTS = $(TOP_DIR)/reports

# The partition is a hardened block here, so its RTL stays out of the top's synthesis.
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith(("rtl/port/", "macros/"))))')
TOP_SDC = constraints/ipw_top.func.sdc

# Partition views, made from its placed layout until the routed partition's
# own views are given as TOP_PORT_LEF and TOP_PORT_LIB
TOP_PORT_SOURCE ?= $(PORT_DIR)/7_detail_place.odb
TOP_PORT_LEF ?= $(TOP_DIR)/ipw_port.lef
TOP_PORT_LIB ?= $(TOP_DIR)/ipw_port.lib

# Kit views
TOP_LIBS = $(SS_LIBS) $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram7_256x32.lib $(TOP_PORT_LIB)
TOP_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(TOP_PORT_LEF)

# Synthesis, with the partition's register rules
TOP_SYNTH_ENV = SYNTH_TOP=ipw_top \
  SYNTH_FILES="$(TOP_RTL)" \
  SYNTH_SDC=$(TOP_SDC) \
  SYNTH_NETLIST=$(TOP_DIR)/1_synth.v \
  SYNTH_LIBS="$(TOP_LIBS)" \
  SYNTH_LEFS="$(TECH_LEF) $(SC_LEF) $(TOP_MACRO_LEFS)" \
  SYNTH_DONT_USE="$(PORT_SYNTH_DONT_USE)" \
  SYNTH_REPORTS=$(TOP_REPORTS) \
  SYNTH_STAGES=$(TOP_DIR)/1_synth.stages

# Routing layers: M1 to M7, M1 for pin access only
TOP_SIGNAL_LAYERS = M2-M7
TOP_CLOCK_LAYERS = M4-M7

# Placement estimates price signal wires as M4 and M5, on which the top's
# long buses run, with M6 and M7. The kit's own value (32 ohm/um) is a mean
# of small flat blocks whose wire lies mostly on M2 and M3, and it priced a
# 180 um wire at 94 ps where M4 and M5 give 60.
TOP_WIRE_LAYERS = M4 M5

# Placement
TOP_PLACE_DENSITY = 0.6
TOP_DONT_USE = $(PORT_DONT_USE)

TOP_PNR_ENV = DESIGN=ipw_top RESULTS=$(TOP_DIR) REPORTS=$(TOP_REPORTS) \
  FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(TOP_MACRO_LEFS)" \
  LIB_FILES="$(TOP_LIBS)" SDC_FILE=$(TOP_SDC) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" \
  SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
  WIRE_LAYERS="$(TOP_WIRE_LAYERS)" PLACE_DENSITY=$(TOP_PLACE_DENSITY)

TOP_SETTINGS = $(TOP_PNR_ENV) THREADS=$(THREADS) $(PNR_VERSION)
TOP_SCRIPTS = flow/common/stage.tcl flow/ipw_top/outline.tcl $(TOP_SDC)

TOP_STAGES = 2_floorplan 3_macro_place 4_pdn 5_pin_place 6_place 7_repair 8_detail_place

# Floorplan check and picture
TOP_CHECK_ENV = TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(TOP_MACRO_LEFS)" \
  SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS)
TOP_CHECK_DEF ?= $(TOP_DIR)/8_detail_place.def
OPENROAD ?= openroad
TOP_IMAGE = doc/images/ipw_top_placed.png

.PHONY: top-check-floorplan top-views top-synth top-floorplan top-place top top-report top-check top-image clean-top
top-views: $(TOP_PORT_LEF)
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/5_pin_place.odb
top-place: $(TOP_DIR)/6_place.odb
top: $(TOP_DIR)/8_detail_place.odb

# Partition views
$(TOP_DIR)/ipw_port.inputs: $(TOP_PORT_SOURCE) FORCE
	$(call input_stamp,$< flow/ipw_top/port_abstract.tcl $(PORT_SDC),$(PORT_PNR_ENV) $(PNR_VERSION))

$(TOP_PORT_LEF) $(TOP_PORT_LIB) &: $(TOP_DIR)/ipw_port.inputs
	@mkdir -p $(TOP_LOGS)
	$(call layout_stage,$(PORT_PNR_ENV) PORT_ODB=$(TOP_PORT_SOURCE) ABSTRACT_LEF=$(TOP_PORT_LEF) ABSTRACT_LIB=$(TOP_PORT_LIB),flow/ipw_top/port_abstract.tcl,$(TOP_LOGS)/port_abstract.log)

# Synthesis
$(TOP_DIR)/1_synth.inputs: $(TOP_PORT_LIB) FORCE
	$(call input_stamp,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_PORT_LIB),$(TOP_SYNTH_ENV) THREADS=$(THREADS) $(SYNTH_VERSION))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.inputs
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	$(call synthesize,$(TOP_SYNTH_ENV),$(TOP_LOGS)/1_synth.log)

# Layout stages, each from the one before
$(TOP_DIR)/2_floorplan.inputs: $(TOP_DIR)/1_synth.v $(TOP_PORT_LEF) FORCE
	$(call input_stamp,$(TOP_DIR)/1_synth.v $(TOP_PORT_LEF) $(TOP_SCRIPTS) flow/ipw_top/2_floorplan.tcl,$(TOP_SETTINGS))

$(TOP_DIR)/3_macro_place.inputs: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call input_stamp,$< $(TOP_SCRIPTS) flow/ipw_top/3_macro_place.tcl,$(TOP_SETTINGS))

$(TOP_DIR)/4_pdn.inputs: $(TOP_DIR)/3_macro_place.odb FORCE
	$(call input_stamp,$< $(TOP_SCRIPTS) flow/ipw_top/4_pdn.tcl,$(TOP_SETTINGS))

$(TOP_DIR)/5_pin_place.inputs: $(TOP_DIR)/4_pdn.odb FORCE
	$(call input_stamp,$< $(TOP_SCRIPTS) flow/ipw_top/5_pin_place.tcl,$(TOP_SETTINGS))

$(TOP_DIR)/6_place.inputs: $(TOP_DIR)/5_pin_place.odb FORCE
	$(call input_stamp,$< $(TOP_SCRIPTS) flow/ipw_top/6_place.tcl,$(TOP_SETTINGS))

$(TOP_DIR)/7_repair.inputs: $(TOP_DIR)/6_place.odb FORCE
	$(call input_stamp,$< $(TOP_SCRIPTS) flow/ipw_top/7_repair.tcl,$(TOP_SETTINGS))

$(TOP_DIR)/8_detail_place.inputs: $(TOP_DIR)/7_repair.odb FORCE
	$(call input_stamp,$< $(TOP_SCRIPTS) flow/ipw_top/8_detail_place.tcl,$(TOP_SETTINGS))

$(TOP_STAGES:%=$(TOP_DIR)/%.odb): $(TOP_DIR)/%.odb: $(TOP_DIR)/%.inputs
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	$(call layout_stage,$(TOP_PNR_ENV),flow/ipw_top/$*.tcl,$(TOP_LOGS)/$*.log)

# timing at placement and the congestion of a trial global route
top-report: $(TOP_DIR)/8_detail_place.odb
	$(call layout_stage,$(TOP_PNR_ENV),flow/ipw_top/9_report.tcl,$(TOP_LOGS)/9_report.log)
	@grep -E '^(worst slack|tns|Design area)' $(TOP_LOGS)/9_report.log

top-check: $(TOP_DIR)/8_detail_place.odb
	$(call layout_stage,$(TOP_CHECK_ENV) CHECK_DEF=$(TOP_CHECK_DEF),flow/ipw_top/check_floorplan.tcl,$(TOP_LOGS)/check_floorplan.log)
	@grep -E '^(PASS|FAIL|      )|check_floorplan' $(TOP_LOGS)/check_floorplan.log

# The router draws no pictures, so the open tool draws this one from the DEF.
top-image: $(TOP_DIR)/8_detail_place.odb
	@mkdir -p $(dir $(TOP_IMAGE))
	env $(TOP_CHECK_ENV) IMAGE_DEF=$(TOP_DIR)/8_detail_place.def IMAGE_PNG=$(abspath $(TOP_IMAGE)) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/ipw_top/image.tcl > $(TOP_LOGS)/image.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/image.log; exit 1; }

clean-top:
	rm -rf $(TOP_DIR)/[1-9]_* $(TOP_DIR)/ipw_port.* $(TOP_LOGS) $(TOP_REPORTS)

# The same check on the floorplan alone, before placement (CI)
TOP_FLOORPLAN_DEF ?= $(TOP_DIR)/5_pin_place.def
top-check-floorplan: $(TOP_DIR)/5_pin_place.odb
	$(call layout_stage,$(TOP_CHECK_ENV) CHECK_DEF=$(TOP_FLOORPLAN_DEF),flow/ipw_top/check_floorplan.tcl,$(TOP_LOGS)/check_floorplan_$(notdir $(basename $(TOP_FLOORPLAN_DEF))).log)
	@grep -E '^(PASS|FAIL)' $(TOP_LOGS)/check_floorplan_$(notdir $(basename $(TOP_FLOORPLAN_DEF))).log
