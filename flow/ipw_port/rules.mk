# ipw_port: synthesis to GDS, views and reports

PORT_DIR ?= $(BUILD)/ipw_port
# The last stage, whose database, DEF and netlist are the partition's own
PORT_FINAL = $(PORT_DIR)/11_eco
PORT_LOGS = $(PORT_DIR)/logs
PORT_REPORTS = $(PORT_DIR)/reports

PORT_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ipw_port.json"))["files"]))')
PORT_SDC = constraints/ipw_port.func.sdc
PORT_SHIFT_SDC = constraints/ipw_port.shift.sdc

# Kit views
# The staging RAMs have a typical view alone, which every corner takes.
PORT_LIBS = $(SS_LIBS) $(LIB_DIR)/fakeregfile_64x64.lib
PORT_FF_LIBS = $(subst _SS_,_FF_,$(SS_LIBS)) $(LIB_DIR)/fakeregfile_64x64.lib
PORT_TT_LIBS = $(subst _SS_,_TT_,$(SS_LIBS)) $(LIB_DIR)/fakeregfile_64x64.lib
PORT_LEFS = $(TECH_LEF) $(SC_LEF) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# SLVT clock cells
# Synthesis and repair keep to RVT. The clock trees, the lane's clock mux and
# the clock gate are SLVT, which at SS takes a buffer stage from about 40 to
# about 28 ps; a few hundred cells, well under the specification's 35%.
PORT_SLVT_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
PORT_SLVT_SS_LIBS = $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
PORT_LAYOUT_LIBS = $(PORT_LIBS) $(PORT_SLVT_SS_LIBS)
PORT_LAYOUT_FF_LIBS = $(PORT_FF_LIBS) $(subst _SS_,_FF_,$(PORT_SLVT_SS_LIBS))
PORT_LAYOUT_TT_LIBS = $(PORT_TT_LIBS) $(subst _SS_,_TT_,$(PORT_SLVT_SS_LIBS))
PORT_LAYOUT_LEFS = $(PORT_LEFS) $(PORT_SLVT_LEF)
PORT_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PORT_SLVT_LEF)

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
# The core is sized for 55% of the synthesized cells, scan growth and RAMs
# (Requirements, Targets); the clock trees, repair and hold cells may take
# it to PORT_UTILIZATION_MAX.
PORT_CORE_UTILIZATION = 55
PORT_UTILIZATION_MAX = 65
PORT_CORE_ASPECT = 4
PORT_CORE_MARGIN = 0.54
PORT_RAM_CHANNEL = 8
PORT_RAM_EAST_MARGIN = 10
PORT_RAM_HALO = 2
PORT_CAPTURE_DENSITY = 0.5
PORT_PIN_LAYERS_HORIZONTAL = M4 M6
PORT_PIN_LAYERS_VERTICAL = M5
PORT_PIN_SPACING = 2

# Routing layers
PORT_SIGNAL_LAYERS = M2-M6
PORT_CLOCK_LAYERS = M4-M6

# Placement
PORT_PLACE_DENSITY = 0.65

# Scan chains
PORT_SCAN_CHAINS = 8
PORT_SCAN_MAX_LENGTH = 2000
PORT_SCAN_STRIP = 3
PORT_SCAN_SYNC_FIRST = *_sync.stage1*
PORT_SCAN_LANE_CLOCK = u_lane_clock_mux*
PORT_SCAN_LOCKUP_LATCH = DLLx1_ASAP7_75t_R
PORT_IO_BUFFER = BUFx2_ASAP7_75t_R
PORT_LANE_INPUT_CELL = HB3xp67_ASAP7_75t_R

# Clock trees
PORT_CLOCK_ESTIMATE_LAYER = M5
PORT_CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
PORT_CLOCK_TREE_BUFFERS = BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
PORT_CLOCK_CLUSTER_SIZE = 40
PORT_CLOCK_MAX_SKEW = 25
# The free and gated core trees are balanced to this tolerance (ps) with these buffers.
PORT_CLOCK_BALANCE_TOLERANCE = 8
PORT_CLOCK_BALANCE_BUFFER = BUFx12_ASAP7_75t_SL
PORT_CLOCK_CAPTURE_FANOUT = 90
PORT_CLOCK_CAPTURE_BUFFER = BUFx24_ASAP7_75t_SL
PORT_CLOCK_LANE_ROOT_BUFFER = BUFx4_ASAP7_75t_SL
PORT_LANE_CLOCK_MUX_CELL = AO22x2_ASAP7_75t_SL
PORT_LANE_CLOCK_MUX = u_lane_clock_mux.u_mux
PORT_LANE_CLOCK_MUX_SCAN_PIN = B1
PORT_SCAN_CLOCK_REPEATER = BUFx16f_ASAP7_75t_SL
PORT_SCAN_CLOCK_REPEATER_SPACING = 120
PORT_CORE_CLOCK_GATE = u_ctrl.u_gate.u_icg
PORT_CORE_CLOCK_GATE_CELL = ICGx3_ASAP7_75t_SL
PORT_RAM_CLOCK_PINS = rclk wclk
PORT_RAM_CLOCK_LEAD = 50
PORT_RAM_CLOCK_BUFFER = BUFx16f_ASAP7_75t_SL
PORT_RAM_CLOCK_DRIVER_DELAY = 45
PORT_RAM_CLOCK_TOLERANCE = 15

# Routing: M2 to M6. The cells' M1 pins are reached by vias from M2 alone,
# as at the top: with M1 as the router's bottom layer an M1 jumper can cross
# a cell's M1 pin over the cell's own V0, which breaks V0.M1.AUX.3. The top's
# deck found one such marker inside partition 6 of run R29, at a place that
# the partition's own deck windows had not drawn.
PORT_ROUTE_ADJUST_M2 = 0.3
PORT_ROUTE_ADJUST = 0.15
PORT_ROUTE_ADJUST_M6 = 0.2
PORT_ROUTE_BOTTOM_LAYER = M2
PORT_ROUTE_TOP_LAYER = M6
# Fill of both flavours: a gap beside an SLVT cell takes SLVT fill.
PORT_FILL_CELLS = $(foreach flavour,R SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour) \
  DECAPx1_ASAP7_75t_$(flavour) DECAPx2_ASAP7_75t_$(flavour) DECAPx4_ASAP7_75t_$(flavour) \
  DECAPx6_ASAP7_75t_$(flavour) DECAPx10_ASAP7_75t_$(flavour))

# Repair behind the tree, in ps
PORT_SETUP_MARGIN = 5
PORT_HOLD_MARGIN = 10
PORT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *_ASAP7_75t_SL

PORT_PNR_ENV = DESIGN=ipw_port RESULTS=$(PORT_DIR) REPORTS=$(PORT_REPORTS) \
  FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(PORT_MACRO_LEFS)" \
  LIB_FILES="$(PORT_LAYOUT_LIBS)" FAST_LIB_FILES="$(PORT_LAYOUT_FF_LIBS)" SDC_FILE=$(PORT_SDC) \
  SHIFT_SDC_FILE=$(PORT_SHIFT_SDC) \
  DONT_USE_CELLS="$(PORT_DONT_USE)" \
  SIGNAL_LAYERS=$(PORT_SIGNAL_LAYERS) CLOCK_LAYERS=$(PORT_CLOCK_LAYERS) \
  CORE_UTILIZATION=$(PORT_CORE_UTILIZATION) CORE_ASPECT=$(PORT_CORE_ASPECT) CORE_MARGIN=$(PORT_CORE_MARGIN) \
  RAM_CHANNEL=$(PORT_RAM_CHANNEL) RAM_EAST_MARGIN=$(PORT_RAM_EAST_MARGIN) RAM_HALO=$(PORT_RAM_HALO) \
  CAPTURE_DENSITY=$(PORT_CAPTURE_DENSITY) \
  PIN_LAYERS_HORIZONTAL="$(PORT_PIN_LAYERS_HORIZONTAL)" PIN_LAYERS_VERTICAL="$(PORT_PIN_LAYERS_VERTICAL)" PIN_SPACING=$(PORT_PIN_SPACING) \
  PLACE_DENSITY=$(PORT_PLACE_DENSITY) \
  SCAN_CHAINS=$(PORT_SCAN_CHAINS) SCAN_MAX_LENGTH=$(PORT_SCAN_MAX_LENGTH) SCAN_STRIP=$(PORT_SCAN_STRIP) SCAN_LANE_CLOCK="$(PORT_SCAN_LANE_CLOCK)" SCAN_FIRST_CHAIN=0 \
  SCAN_SYNC_FIRST="$(PORT_SCAN_SYNC_FIRST)" SCAN_LOCKUP_LATCH=$(PORT_SCAN_LOCKUP_LATCH) \
  IO_BUFFER=$(PORT_IO_BUFFER) LANE_INPUT_CELL=$(PORT_LANE_INPUT_CELL) \
  CLOCK_ESTIMATE_LAYER=$(PORT_CLOCK_ESTIMATE_LAYER) CLOCK_ROOT_BUFFER=$(PORT_CLOCK_ROOT_BUFFER) \
  CLOCK_TREE_BUFFERS="$(PORT_CLOCK_TREE_BUFFERS)" \
  CLOCK_CLUSTER_SIZE=$(PORT_CLOCK_CLUSTER_SIZE) CLOCK_MAX_SKEW=$(PORT_CLOCK_MAX_SKEW) CLOCK_BALANCE_TOLERANCE=$(PORT_CLOCK_BALANCE_TOLERANCE) CLOCK_BALANCE_BUFFER=$(PORT_CLOCK_BALANCE_BUFFER) \
  CLOCK_CAPTURE_FANOUT=$(PORT_CLOCK_CAPTURE_FANOUT) CLOCK_CAPTURE_BUFFER=$(PORT_CLOCK_CAPTURE_BUFFER) \
  CLOCK_LANE_ROOT_BUFFER=$(PORT_CLOCK_LANE_ROOT_BUFFER) \
  LANE_CLOCK_MUX=$(PORT_LANE_CLOCK_MUX) LANE_CLOCK_MUX_CELL=$(PORT_LANE_CLOCK_MUX_CELL) \
  LANE_CLOCK_MUX_SCAN_PIN=$(PORT_LANE_CLOCK_MUX_SCAN_PIN) SCAN_CLOCK_REPEATER=$(PORT_SCAN_CLOCK_REPEATER) \
  SCAN_CLOCK_REPEATER_SPACING=$(PORT_SCAN_CLOCK_REPEATER_SPACING) \
  CORE_CLOCK_GATE=$(PORT_CORE_CLOCK_GATE) CORE_CLOCK_GATE_CELL=$(PORT_CORE_CLOCK_GATE_CELL) RAM_CLOCK_PINS="$(PORT_RAM_CLOCK_PINS)" \
  RAM_CLOCK_LEAD=$(PORT_RAM_CLOCK_LEAD) RAM_CLOCK_BUFFER=$(PORT_RAM_CLOCK_BUFFER) \
  RAM_CLOCK_DRIVER_DELAY=$(PORT_RAM_CLOCK_DRIVER_DELAY) RAM_CLOCK_TOLERANCE=$(PORT_RAM_CLOCK_TOLERANCE) \
  SETUP_MARGIN=$(PORT_SETUP_MARGIN) HOLD_MARGIN=$(PORT_HOLD_MARGIN) \
  ROUTE_ADJUST_M2=$(PORT_ROUTE_ADJUST_M2) ROUTE_ADJUST=$(PORT_ROUTE_ADJUST) ROUTE_ADJUST_M6=$(PORT_ROUTE_ADJUST_M6) \
  ROUTE_BOTTOM_LAYER=$(PORT_ROUTE_BOTTOM_LAYER) ROUTE_TOP_LAYER=$(PORT_ROUTE_TOP_LAYER) FILL_CELLS="$(PORT_FILL_CELLS)"

PORT_SETTINGS = $(PORT_PNR_ENV) THREADS=$(THREADS) $(PNR_VERSION)
PORT_PNR_ENV += OPTIMIZE_SETTINGS=$(PORT_OPTIMIZE_SETTINGS)
PORT_SCRIPTS = flow/common/stage.tcl $(PORT_SDC) $(PORT_SHIFT_SDC) $(PORT_OPTIMIZE_SETTINGS)

PORT_STAGES = 2_floorplan 3_pdn 4_scan 5_place 5_stitch 6_repair 7_detail_place 8_cts 9_global_route

# Floorplan and scan check
PORT_CHECK_ENV = TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(PORT_MACRO_LEFS)" \
  CORE_UTILIZATION=$(PORT_CORE_UTILIZATION) CHECK_UTILIZATION_TOLERANCE=4 CORE_ASPECT=$(PORT_CORE_ASPECT) \
  CHECK_MACRO_COUNT=4 RAM_HALO=$(PORT_RAM_HALO) \
  CHECK_PIN_SIDES="west:M4,M6:rx_* east:M4,M6:core_*,port_*,page_512,wr_pair*,grant_*,rel_*,hdr_*,desc_*,count_*,scan_* south:M5:wr_valid,wr_addr*,wr_data*" \
  SIGNAL_LAYERS=$(PORT_SIGNAL_LAYERS) CLOCK_LAYERS=$(PORT_CLOCK_LAYERS) CHECK_TOP_LAYER=M6 CHECK_SUPPLY_LAYER=M6 \
  CHECK_CAPTURE_WIDTH=8 \
  CHECK_SCAN_CHAINS=$(PORT_SCAN_CHAINS) CHECK_SCAN_MAX_LENGTH=$(PORT_SCAN_MAX_LENGTH) \
  CHECK_SCAN_SYNC_FIRST="$(PORT_SCAN_SYNC_FIRST)" CHECK_SCAN_LOCKUP="$(PORT_SCAN_LOCKUP_LATCH)" \
  TYPICAL_ONLY_MACROS=fakeregfile_64x64
PORT_CHECK_DEF ?= $(PORT_DIR)/5_stitch.def
PORT_FLOORPLAN_LOG = $(PORT_LOGS)/check_floorplan_$(notdir $(basename $(PORT_CHECK_DEF))).log

# Constraint and supply check, in each mode
PORT_CHECK_SDC_FUNC ?= constraints/ipw_port.func.sdc
PORT_CHECK_SDC_SHIFT ?= constraints/ipw_port.shift.sdc
PORT_CHECK_LAYOUT ?= CHECK_ODB=$(PORT_DIR)/5_place.odb
PORT_FUNC_LOG = $(PORT_LOGS)/check_constraints_$(notdir $(basename $(PORT_CHECK_SDC_FUNC))).log
PORT_SHIFT_LOG = $(PORT_LOGS)/check_constraints_$(notdir $(basename $(PORT_CHECK_SDC_SHIFT))).log

# Equivalence of the placed netlist with the RTL
PORT_EQUIV_CLOCKS = core_clk rx_clk scan_clk

.PHONY: port-synth port-floorplan port-place port-stitch port-cts port-route port-eco port-gds port-views port-scan-sim port-reports port-report-area port port-check port-constraints port-equiv clean-port
port-synth: $(PORT_DIR)/1_synth.v
port-floorplan: $(PORT_DIR)/2_floorplan.odb
port-place: $(PORT_DIR)/5_place.odb
port-stitch: $(PORT_DIR)/5_stitch.odb
port-cts: $(PORT_DIR)/8_cts.odb
port-route: $(PORT_DIR)/10_route.odb
port-eco: $(PORT_FINAL).odb
port: port-eco port-gds port-views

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
	$(call input_stamp,$< $(PORT_SCRIPTS) flow/ipw_port/4_scan.tcl flow/common/scan_swap.tcl,$(PORT_SETTINGS))

$(PORT_DIR)/5_place.inputs: $(PORT_DIR)/4_scan.odb FORCE
	$(call input_stamp,$< $(PORT_SCRIPTS) flow/ipw_port/5_place.tcl,$(PORT_SETTINGS))

$(PORT_DIR)/5_stitch.inputs: $(PORT_DIR)/5_place.odb FORCE
	$(call input_stamp,$< $(PORT_SCRIPTS) flow/ipw_port/5_stitch.tcl flow/common/scan_stitch.tcl,$(PORT_SETTINGS))

$(PORT_DIR)/6_repair.inputs: $(PORT_DIR)/5_stitch.odb FORCE
	$(call input_stamp,$< $(PORT_SCRIPTS) flow/ipw_port/6_repair.tcl,$(PORT_SETTINGS))

$(PORT_DIR)/7_detail_place.inputs: $(PORT_DIR)/6_repair.odb FORCE
	$(call input_stamp,$< $(PORT_SCRIPTS) flow/ipw_port/7_detail_place.tcl,$(PORT_SETTINGS))

$(PORT_DIR)/8_cts.inputs: $(PORT_DIR)/7_detail_place.odb FORCE
	$(call input_stamp,$< $(PORT_SCRIPTS) flow/ipw_port/8_cts.tcl,$(PORT_SETTINGS))

$(PORT_DIR)/9_global_route.inputs: $(PORT_DIR)/8_cts.odb FORCE
	$(call input_stamp,$< $(PORT_SCRIPTS) flow/ipw_port/9_global_route.tcl,$(PORT_SETTINGS))

$(PORT_DIR)/10_route.inputs: $(PORT_DIR)/9_global_route.odb FORCE
	$(call input_stamp,$< $(PORT_SCRIPTS) flow/ipw_port/10_route.tcl,$(PORT_SETTINGS))

# The route writes its DEF and netlist itself, with the database.
$(PORT_DIR)/10_route.odb: $(PORT_DIR)/10_route.inputs
	@mkdir -p $(PORT_LOGS) $(PORT_REPORTS)
	@$(call layout_stage,$(PORT_PNR_ENV),flow/ipw_port/10_route.tcl,$(PORT_LOGS)/10_route.log)

# The last misses, mended on the routed database by the router's own
# routed repair (tools/), which also writes the DEF and netlist
$(PORT_DIR)/11_eco.inputs: $(PORT_DIR)/10_route.odb FORCE
	$(call input_stamp,$< $(PORT_SCRIPTS) flow/ipw_port/11_eco.tcl $(PORT_ROUTED_REPAIR),$(PORT_SETTINGS))

$(PORT_DIR)/11_eco.odb: $(PORT_DIR)/11_eco.inputs
	@mkdir -p $(PORT_LOGS) $(PORT_REPORTS)
	@$(call layout_stage,$(PORT_PNR_ENV) ROUTED_REPAIR=$(PORT_ROUTED_REPAIR),flow/ipw_port/11_eco.tcl,$(PORT_LOGS)/11_eco.log)

$(PORT_STAGES:%=$(PORT_DIR)/%.odb): $(PORT_DIR)/%.odb: $(PORT_DIR)/%.inputs
	@mkdir -p $(PORT_LOGS) $(PORT_REPORTS)
	@$(call layout_stage,$(PORT_PNR_ENV),flow/ipw_port/$*.tcl,$(PORT_LOGS)/$*.log)

# GDS
# The kit has no layout of the staging RAMs; their cells stay empty in the
# stream, as their abstract says.
PORT_GDS = $(PORT_DIR)/ipw_port.gds
PORT_GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
PORT_GDS_ALLOW_EMPTY = fake.*

$(PORT_GDS): $(PORT_FINAL).odb flow/common/gds_merge.py
	@echo "gds: $@"
	@klayout -zz -r flow/common/gds_merge.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(PORT_LAYOUT_LEFS)" -rd def_file=$(PORT_FINAL).def -rd top=ipw_port \
	  -rd gds_files="$(PORT_GDS_FILES)" -rd allow_empty="$(PORT_GDS_ALLOW_EMPTY)" -rd out=$@ \
	  > $(PORT_LOGS)/gds.log 2>&1 || { tail -20 $(PORT_LOGS)/gds.log; rm -f $@; exit 1; }

# Views for the top: the abstract, and Liberty at SS, TT and FF, each from a
# session with that corner alone
PORT_VIEW_DIR = $(PORT_DIR)/views
PORT_VIEW_ENV = $(PORT_PNR_ENV) VIEW_DIR=$(PORT_VIEW_DIR) VIEW_ODB=$(PORT_FINAL).odb

$(PORT_VIEW_DIR)/ipw_port.lef $(PORT_VIEW_DIR)/ipw_port_ss.lib &: $(PORT_FINAL).odb flow/ipw_port/views.tcl
	@mkdir -p $(PORT_VIEW_DIR)
	@$(call layout_stage,$(PORT_VIEW_ENV) VIEW_CORNER=ss VIEW_LIB_FILES="$(PORT_LAYOUT_LIBS)" VIEW_LIB=$(PORT_VIEW_DIR)/ipw_port_ss.lib VIEW_LEF=$(PORT_VIEW_DIR)/ipw_port.lef,flow/ipw_port/views.tcl,$(PORT_LOGS)/views_ss.log)

$(PORT_VIEW_DIR)/ipw_port_tt.lib: $(PORT_FINAL).odb flow/ipw_port/views.tcl
	@mkdir -p $(PORT_VIEW_DIR)
	@$(call layout_stage,$(PORT_VIEW_ENV) VIEW_CORNER=tt VIEW_LIB_FILES="$(PORT_LAYOUT_TT_LIBS)" VIEW_LIB=$@,flow/ipw_port/views.tcl,$(PORT_LOGS)/views_tt.log)

$(PORT_VIEW_DIR)/ipw_port_ff.lib: $(PORT_FINAL).odb flow/ipw_port/views.tcl
	@mkdir -p $(PORT_VIEW_DIR)
	@$(call layout_stage,$(PORT_VIEW_ENV) VIEW_CORNER=ff VIEW_LIB_FILES="$(PORT_LAYOUT_FF_LIBS)" VIEW_LIB=$@,flow/ipw_port/views.tcl,$(PORT_LOGS)/views_ff.log)

port-gds: $(PORT_GDS)
port-views: $(PORT_VIEW_DIR)/ipw_port.lef $(PORT_VIEW_DIR)/ipw_port_ss.lib $(PORT_VIEW_DIR)/ipw_port_tt.lib $(PORT_VIEW_DIR)/ipw_port_ff.lib

# Scan shift through every chain of a netlist, by default the routed one
PORT_SCAN_NETLIST ?= $(PORT_FINAL).v
PORT_SCAN_DIR = $(PORT_DIR)/scan_sim_$(notdir $(basename $(PORT_SCAN_NETLIST)))

port-scan-sim:
	@flow/scan_shift.sh $(PORT_SCAN_NETLIST) $(PORT_REPORTS)/scan_chains.txt $(PORT_SCAN_DIR)
	@$(call simulate,$(PORT_SCAN_DIR)/files.f,scan_shift_tb,$(PORT_SCAN_DIR)/sim.log)
	@grep -E 'chain [0-9]+:|scan shift' $(PORT_SCAN_DIR)/sim.log

# The project's own reports on the routed layout, each corner in a session
# of its own. The limits are the partition's shares of the specification's.
PORT_REPORT_ODB ?= $(PORT_FINAL).odb
PORT_REPORT_DEF ?= $(PORT_FINAL).def
PORT_REPORT_LIMITS = REPORT_CAPTURE_FLOPS=266 REPORT_CAPTURE_SKEW=60 REPORT_CAPTURE_INSERTION=110 \
  REPORT_LANE_INSERTION=280 REPORT_DATA_SPREAD=80 REPORT_CORE_INSERTION=220 REPORT_CORE_SKEW=40 \
  REPORT_RAM_LEAD=$(PORT_RAM_CLOCK_LEAD) REPORT_RAM_CLOCK_PINS="$(PORT_RAM_CLOCK_PINS)" REPORT_GRAY_SKEW=300 \
  REPORT_GRAY_FIRST_STAGE="u_fifo.u_write_pointer_sync.stage1*" \
  REPORT_SLVT_SHARE=35 REPORT_ASPECT=$(PORT_CORE_ASPECT) REPORT_ASPECT_TOLERANCE=0.25 \
  REPORT_UTILIZATION_MAX=$(PORT_UTILIZATION_MAX) \
  REPORT_PHYSICAL_ONLY="^(TAPCELL|FILLER|DECAP)"
# Clock-minus-data at the capture flops: the partition's window at SS, the
# legal window at FF.
PORT_REPORT_WINDOW_ss = -35 85
PORT_REPORT_WINDOW_ff = -180 230
PORT_REPORT_LIBS_ss = $(PORT_LAYOUT_LIBS)
PORT_REPORT_LIBS_ff = $(PORT_LAYOUT_FF_LIBS)
PORT_REPORT_RUNS = lane_capture_ss lane_capture_ff core_clock_ss core_clock_ff gray_skew_ss gray_skew_ff

port-reports: $(PORT_REPORT_RUNS:%=port-report-%) port-report-area

port-report-%:
	@$(call layout_stage,$(PORT_PNR_ENV) $(PORT_REPORT_LIMITS) REPORT_ODB=$(PORT_REPORT_ODB) \
	  REPORT_CORNER=$(lastword $(subst _, ,$*)) REPORT_LIB_FILES="$(PORT_REPORT_LIBS_$(lastword $(subst _, ,$*)))" \
	  REPORT_CLOCK_MINUS_DATA="$(PORT_REPORT_WINDOW_$(lastword $(subst _, ,$*)))",flow/reports/$(subst _$(lastword $(subst _, ,$*)),,$*).tcl,$(PORT_LOGS)/report_$*.log)
	@grep -E '^(PASS|FAIL|NOTE)|^lane|^core_clk' $(PORT_LOGS)/report_$*.log

port-report-area:
	@$(call layout_stage,$(PORT_PNR_ENV) $(PORT_REPORT_LIMITS) REPORT_DEF=$(PORT_REPORT_DEF),flow/reports/area.tcl,$(PORT_LOGS)/report_area.log)
	@grep -E '^(PASS|FAIL)' $(PORT_LOGS)/report_area.log

port-check: $(PORT_DIR)/5_stitch.odb
	@$(call layout_stage,$(PORT_CHECK_ENV) CHECK_DEF=$(PORT_CHECK_DEF),flow/check_floorplan.tcl,$(PORT_FLOORPLAN_LOG))
	@grep -E '^(PASS|FAIL|      )|check_floorplan' $(PORT_FLOORPLAN_LOG)

port-constraints: $(PORT_DIR)/5_place.odb
	@$(call layout_stage,LIB_FILES="$(PORT_LAYOUT_LIBS)" $(PORT_CHECK_ENV) $(PORT_CHECK_LAYOUT) SDC_FILE=$(PORT_CHECK_SDC_FUNC) CHECK_ENDPOINTS=1,flow/check_constraints.tcl,$(PORT_FUNC_LOG))
	@grep -E '^(PASS|FAIL|NOTE|      )|check_constraints' $(PORT_FUNC_LOG)
	@$(call layout_stage,LIB_FILES="$(PORT_LAYOUT_LIBS)" $(PORT_CHECK_ENV) $(PORT_CHECK_LAYOUT) SDC_FILE=$(PORT_CHECK_SDC_SHIFT) CHECK_ENDPOINTS=0 SKIP_ENDPOINTS_REASON="the timer passes no edge through a clock gate whose test enable is held at 1",flow/check_constraints.tcl,$(PORT_SHIFT_LOG))
	@grep -E '^(PASS|FAIL|NOTE|      )|check_constraints' $(PORT_SHIFT_LOG)

port-equiv: $(PORT_DIR)/5_place.odb
	@$(call equivalence_check,$(PORT_DIR)/equiv,ipw_port,$(PORT_DIR)/5_place.odb,$(PORT_DIR)/1_synth.stages,$(PORT_LIBS),$(PORT_EQUIV_CLOCKS),$(filter-out macros/%,$(PORT_RTL)))

clean-port:
	rm -rf $(PORT_DIR)/[1-9]_* $(PORT_LOGS) $(PORT_REPORTS)

# Picture of the routed partition, drawn by the open tool from the DEF
PORT_IMAGE = doc/images/ipw_port_routed.png
.PHONY: port-image
port-image: $(PORT_FINAL).odb
	@mkdir -p $(dir $(PORT_IMAGE))
	env $(PORT_CHECK_ENV) IMAGE_DEF=$(PORT_FINAL).def IMAGE_PNG=$(abspath $(PORT_IMAGE)) IMAGE_MODE=routing \
	  IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/common/image.tcl > $(PORT_LOGS)/image.log 2>&1 \
	  || { tail -20 $(PORT_LOGS)/image.log; exit 1; }
