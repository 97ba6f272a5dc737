# ipw_port: synthesis through detailed placement

PORT_DIR ?= $(BUILD)/ipw_port
PORT_LOGS = $(PORT_DIR)/logs
PORT_REPORTS = $(PORT_DIR)/reports

PORT_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ipw_port.json"))["files"]))')
PORT_SDC = constraints/ipw_port.func.sdc

# Kit views
PORT_LIBS = $(SS_LIBS) $(LIB_DIR)/fakeregfile_64x64.lib
PORT_LEFS = $(TECH_LEF) $(SC_LEF) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# Synthesis
# Flops are held to DFFHQNx1, the one plain flop with a scan twin (SDFHx1);
# the reset synchronisers keep DFFASRHQNx1.
PORT_SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* DHL* DLL*
PORT_SYNTH_ENV = SYNTH_TOP=ipw_port \
  SYNTH_FILES="$(filter-out macros/%,$(PORT_RTL))" \
  SYNTH_SDC=$(PORT_SDC) \
  SYNTH_NETLIST=$(PORT_DIR)/1_synth.v \
  SYNTH_LIBS="$(PORT_LIBS)" \
  SYNTH_LEFS="$(PORT_LEFS)" \
  SYNTH_DONT_USE="$(PORT_SYNTH_DONT_USE)" \
  SYNTH_REPORTS=$(PORT_REPORTS) \
  SYNTH_STAGES=$(PORT_DIR)/1_synth.stages

# Floorplan
PORT_CORE_UTILIZATION = 55
PORT_CORE_ASPECT = 4
PORT_CORE_MARGIN = 0.54
PORT_RAM_CHANNEL = 8
PORT_RAM_EAST_MARGIN = 10
PORT_RAM_HALO = 2
PORT_CAPTURE_DENSITY = 0.5
PORT_PIN_LAYERS_HORIZONTAL = M4 M6
PORT_PIN_LAYERS_VERTICAL = M5

# Routing layers
PORT_SIGNAL_LAYERS = M2-M6
PORT_CLOCK_LAYERS = M4-M6

# Placement
PORT_PLACE_DENSITY = 0.65
PORT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*

PORT_PNR_ENV = DESIGN=ipw_port RESULTS=$(PORT_DIR) REPORTS=$(PORT_REPORTS) \
  FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS=$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  LIB_FILES="$(PORT_LIBS)" SDC_FILE=$(PORT_SDC) \
  DONT_USE_CELLS="$(PORT_DONT_USE)" \
  SIGNAL_LAYERS=$(PORT_SIGNAL_LAYERS) CLOCK_LAYERS=$(PORT_CLOCK_LAYERS) \
  CORE_UTILIZATION=$(PORT_CORE_UTILIZATION) CORE_ASPECT=$(PORT_CORE_ASPECT) CORE_MARGIN=$(PORT_CORE_MARGIN) \
  RAM_CHANNEL=$(PORT_RAM_CHANNEL) RAM_EAST_MARGIN=$(PORT_RAM_EAST_MARGIN) RAM_HALO=$(PORT_RAM_HALO) \
  CAPTURE_DENSITY=$(PORT_CAPTURE_DENSITY) \
  PIN_LAYERS_HORIZONTAL="$(PORT_PIN_LAYERS_HORIZONTAL)" PIN_LAYERS_VERTICAL="$(PORT_PIN_LAYERS_VERTICAL)" \
  PLACE_DENSITY=$(PORT_PLACE_DENSITY)

PORT_SETTINGS = $(PORT_PNR_ENV) THREADS=$(THREADS) $(PNR_VERSION)
PORT_SCRIPTS = flow/common/stage.tcl $(PORT_SDC)

PORT_STAGES = 2_floorplan 3_pdn 4_scan 5_place 6_repair 7_detail_place

# Floorplan and scan check
PORT_CHECK_ENV = TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS=$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  CORE_UTILIZATION=$(PORT_CORE_UTILIZATION) CHECK_UTILIZATION_TOLERANCE=4 CORE_ASPECT=$(PORT_CORE_ASPECT) \
  CHECK_MACRO_COUNT=4 RAM_HALO=$(PORT_RAM_HALO) \
  CHECK_PIN_SIDES="west:M4,M6:rx_* east:M4,M6:core_*,port_*,page_512,wr_pair*,grant_*,rel_*,hdr_*,desc_*,count_*,scan_* south:M5:wr_valid,wr_addr*,wr_data*" \
  SIGNAL_LAYERS=$(PORT_SIGNAL_LAYERS) CLOCK_LAYERS=$(PORT_CLOCK_LAYERS) CHECK_TOP_LAYER=M6 CHECK_SUPPLY_LAYER=M6 \
  CHECK_CAPTURE_WIDTH=8
PORT_CHECK_DEF ?= $(PORT_DIR)/5_place.def
PORT_FLOORPLAN_LOG = $(PORT_LOGS)/check_floorplan_$(notdir $(basename $(PORT_CHECK_DEF))).log

# Constraint and supply check, in each mode
PORT_CHECK_SDC_FUNC ?= constraints/ipw_port.func.sdc
PORT_CHECK_SDC_SHIFT ?= constraints/ipw_port.shift.sdc
PORT_CHECK_LAYOUT ?= CHECK_ODB=$(PORT_DIR)/5_place.odb
PORT_FUNC_LOG = $(PORT_LOGS)/check_constraints_$(notdir $(basename $(PORT_CHECK_SDC_FUNC))).log
PORT_SHIFT_LOG = $(PORT_LOGS)/check_constraints_$(notdir $(basename $(PORT_CHECK_SDC_SHIFT))).log

# Equivalence of the placed netlist with the RTL
PORT_EQUIV_CLOCKS = core_clk rx_clk scan_clk

.PHONY: port-synth port-floorplan port-place port port-check port-constraints port-equiv clean-port
port-synth: $(PORT_DIR)/1_synth.v
port-floorplan: $(PORT_DIR)/2_floorplan.odb
port-place: $(PORT_DIR)/5_place.odb
port: $(PORT_DIR)/7_detail_place.odb

# Synthesis
$(PORT_DIR)/1_synth.inputs: FORCE
	$(call input_stamp,$(PORT_RTL) $(PORT_SDC) $(SYNTH_SCRIPT),$(PORT_SYNTH_ENV) THREADS=$(THREADS) $(SYNTH_VERSION))

$(PORT_DIR)/1_synth.v: $(PORT_DIR)/1_synth.inputs
	@mkdir -p $(PORT_LOGS) $(PORT_REPORTS)
	@$(call synthesize,$(PORT_SYNTH_ENV),$(PORT_LOGS)/1_synth.log)

# Layout stages, each from the one before
$(PORT_DIR)/2_floorplan.inputs: $(PORT_DIR)/1_synth.v FORCE
	$(call input_stamp,$< $(PORT_SCRIPTS) flow/ipw_port/2_floorplan.tcl,$(PORT_SETTINGS))

$(PORT_DIR)/3_pdn.inputs: $(PORT_DIR)/2_floorplan.odb FORCE
	$(call input_stamp,$< $(PORT_SCRIPTS) flow/ipw_port/3_pdn.tcl,$(PORT_SETTINGS))

$(PORT_DIR)/4_scan.inputs: $(PORT_DIR)/3_pdn.odb FORCE
	$(call input_stamp,$< $(PORT_SCRIPTS) flow/ipw_port/4_scan.tcl,$(PORT_SETTINGS))

$(PORT_DIR)/5_place.inputs: $(PORT_DIR)/4_scan.odb FORCE
	$(call input_stamp,$< $(PORT_SCRIPTS) flow/ipw_port/5_place.tcl,$(PORT_SETTINGS))

$(PORT_DIR)/6_repair.inputs: $(PORT_DIR)/5_place.odb FORCE
	$(call input_stamp,$< $(PORT_SCRIPTS) flow/ipw_port/6_repair.tcl,$(PORT_SETTINGS))

$(PORT_DIR)/7_detail_place.inputs: $(PORT_DIR)/6_repair.odb FORCE
	$(call input_stamp,$< $(PORT_SCRIPTS) flow/ipw_port/7_detail_place.tcl,$(PORT_SETTINGS))

$(PORT_STAGES:%=$(PORT_DIR)/%.odb): $(PORT_DIR)/%.odb: $(PORT_DIR)/%.inputs
	@mkdir -p $(PORT_LOGS) $(PORT_REPORTS)
	@$(call layout_stage,$(PORT_PNR_ENV),flow/ipw_port/$*.tcl,$(PORT_LOGS)/$*.log)

port-check: $(PORT_DIR)/5_place.odb
	@$(call layout_stage,$(PORT_CHECK_ENV) CHECK_DEF=$(PORT_CHECK_DEF),flow/check_floorplan.tcl,$(PORT_FLOORPLAN_LOG))
	@grep -E '^(PASS|FAIL|      )|check_floorplan' $(PORT_FLOORPLAN_LOG)

port-constraints: $(PORT_DIR)/5_place.odb
	@$(call layout_stage,LIB_FILES="$(PORT_LIBS)" $(PORT_CHECK_ENV) $(PORT_CHECK_LAYOUT) SDC_FILE=$(PORT_CHECK_SDC_FUNC) CHECK_ENDPOINTS=1,flow/check_constraints.tcl,$(PORT_FUNC_LOG))
	@grep -E '^(PASS|FAIL|NOTE|      )|check_constraints' $(PORT_FUNC_LOG)
	@$(call layout_stage,LIB_FILES="$(PORT_LIBS)" $(PORT_CHECK_ENV) $(PORT_CHECK_LAYOUT) SDC_FILE=$(PORT_CHECK_SDC_SHIFT) CHECK_ENDPOINTS=0,flow/check_constraints.tcl,$(PORT_SHIFT_LOG))
	@grep -E '^(PASS|FAIL|NOTE|      )|check_constraints' $(PORT_SHIFT_LOG)

port-equiv: $(PORT_DIR)/5_place.odb
	@$(call equivalence_check,$(PORT_DIR)/equiv,ipw_port,$(PORT_DIR)/5_place.odb,$(PORT_DIR)/1_synth.stages,$(PORT_LIBS),$(PORT_EQUIV_CLOCKS),$(filter-out macros/%,$(PORT_RTL)))

clean-port:
	rm -rf $(PORT_DIR)/[1-9]_* $(PORT_LOGS) $(PORT_REPORTS)
