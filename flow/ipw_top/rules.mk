# ipw_top: partition views, synthesis through detailed placement, checks and picture

TOP_DIR ?= $(BUILD)/ipw_top
TOP_LOGS = $(TOP_DIR)/logs
TOP_REPORTS = $(TOP_DIR)/reports

# The partition is a hardened block here, so its RTL stays out of the top's synthesis.
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith(("rtl/port/", "macros/"))))')
TOP_SDC = constraints/ipw_top.func.sdc
TOP_SHIFT_SDC = constraints/ipw_top.shift.sdc

# Partition views: the routed partition's own, or for a quick placement
# (TOP_PORT_VIEWS=abstract, as CI runs it) an abstract of its placed layout
# at SS alone.
TOP_PORT_VIEWS ?= routed
TOP_PORT_SOURCE ?= $(PORT_DIR)/7_detail_place.odb
ifeq ($(TOP_PORT_VIEWS),abstract)
TOP_PORT_LEF = $(TOP_DIR)/ipw_port.lef
TOP_PORT_LIB = $(TOP_DIR)/ipw_port.lib
TOP_PORT_FAST_LIB =
else
TOP_PORT_LEF = $(PORT_VIEW_DIR)/ipw_port.lef
TOP_PORT_LIB = $(PORT_VIEW_DIR)/ipw_port_ss.lib
TOP_PORT_FAST_LIB = $(PORT_VIEW_DIR)/ipw_port_ff.lib
endif

# Kit views
TOP_RAM_LIBS = $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram7_256x32.lib
TOP_LIBS = $(SS_LIBS) $(TOP_RAM_LIBS) $(TOP_PORT_LIB)
TOP_LAYOUT_LIBS = $(TOP_LIBS) $(PORT_SLVT_SS_LIBS)
TOP_FAST_LIBS = $(subst _SS_,_FF_,$(SS_LIBS) $(PORT_SLVT_SS_LIBS)) $(TOP_RAM_LIBS) $(TOP_PORT_FAST_LIB)
TOP_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(TOP_PORT_LEF) $(PORT_SLVT_LEF)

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
  LIB_FILES="$(TOP_LAYOUT_LIBS)" FAST_LIB_FILES="$(TOP_FAST_LIBS)" SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" \
  SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
  WIRE_LAYERS="$(TOP_WIRE_LAYERS)" PLACE_DENSITY=$(TOP_PLACE_DENSITY)

# Clock trees
# SLVT buffers, as in the partition. Each SRAM clock is hung on the tree
# about 50 ps ahead of the registers that feed it.
TOP_CLOCK_ESTIMATE_LAYER = M5
TOP_CORE_CLOCK_MUX = u_clk_rst_test.u_core_clock_mux.u_mux
TOP_APB_CLOCK_MUX = u_clk_rst_test.u_pclk_mux.u_mux
TOP_CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
TOP_CLOCK_TREE_BUFFERS = BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
TOP_CLOCK_CLUSTER_SIZE = 40
TOP_CLOCK_MAX_SKEW = 40
TOP_RAM_MASTERS = fakeram7_*
TOP_RAM_CLOCK_PIN = clk
TOP_RAM_CLOCK_LEAD = 50
TOP_RAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
TOP_RAM_CLOCK_DRIVER_DELAY = 35
TOP_RAM_CLOCK_TOLERANCE = 15
# A partition whose registers come out ahead of the top's mean register
# clock gets these buffers ahead of its clock pins, to within the tolerance (ps).
TOP_PORT_CLOCK_PAD_BUFFER = BUFx4_ASAP7_75t_SL
TOP_PORT_CLOCK_PAD_TOLERANCE = 8
TOP_PORT_CLOCK_PAD_MAX = 16
TOP_SETUP_MARGIN = 5
TOP_HOLD_MARGIN = 10

# The top's registers are brought to the partitions' mean register clock
# plus the lag (ps), to within the tolerance, by these buffers.
TOP_REGISTER_PAD_BUFFER = BUFx4_ASAP7_75t_SL
TOP_REGISTER_PAD_TOLERANCE = 8
TOP_REGISTER_PAD_MAX = 6
TOP_REGISTER_PAD_LAG = 0
# The partitions' reset copies stand this far (um) outside their
# partition's edge, beside its core_rst_n pin.
TOP_RESET_COPY_OFFSET = 2
TOP_CTS_ENV = REGISTER_PAD_BUFFER=$(TOP_REGISTER_PAD_BUFFER) REGISTER_PAD_TOLERANCE=$(TOP_REGISTER_PAD_TOLERANCE) \
  REGISTER_PAD_MAX=$(TOP_REGISTER_PAD_MAX) REGISTER_PAD_LAG=$(TOP_REGISTER_PAD_LAG) \
  RESET_COPY_OFFSET=$(TOP_RESET_COPY_OFFSET)

# Routing: M2 to M7, M7 the only layer over the partitions. The cells' M1
# pins are reached by vias from M2 alone: with M1 as the router's bottom
# layer, it ran an M1 jumper across an OR2x2's B pin, over the cell's own V0,
# which breaks V0.M1.AUX.3 (the V0 must end flush with the M1 on two opposite
# sides; run R19, and an OAI21x1 in run R15). Fill takes both flavours,
# since the clock tree is SLVT. Fill and the layers are given to the route
# stage alone.
TOP_ROUTE_ADJUST_M2 = 0.3
TOP_ROUTE_ADJUST = 0.15
TOP_ROUTE_ADJUST_M6 = 0.2
TOP_ROUTE_BOTTOM_LAYER = M2
TOP_ROUTE_TOP_LAYER = M7
TOP_FILL_CELLS = $(PORT_FILL_CELLS)
TOP_ROUTE_ENV = FILL_CELLS="$(TOP_FILL_CELLS)" \
  ROUTE_BOTTOM_LAYER=$(TOP_ROUTE_BOTTOM_LAYER) ROUTE_TOP_LAYER=$(TOP_ROUTE_TOP_LAYER)

TOP_PNR_ENV += CLOCK_ESTIMATE_LAYER=$(TOP_CLOCK_ESTIMATE_LAYER) \
  CORE_CLOCK_MUX=$(TOP_CORE_CLOCK_MUX) APB_CLOCK_MUX=$(TOP_APB_CLOCK_MUX) \
  CLOCK_ROOT_BUFFER=$(TOP_CLOCK_ROOT_BUFFER) CLOCK_TREE_BUFFERS="$(TOP_CLOCK_TREE_BUFFERS)" \
  CLOCK_CLUSTER_SIZE=$(TOP_CLOCK_CLUSTER_SIZE) CLOCK_MAX_SKEW=$(TOP_CLOCK_MAX_SKEW) \
  RAM_MASTERS="$(TOP_RAM_MASTERS)" RAM_CLOCK_PIN=$(TOP_RAM_CLOCK_PIN) RAM_CLOCK_LEAD=$(TOP_RAM_CLOCK_LEAD) \
  RAM_CLOCK_BUFFER=$(TOP_RAM_CLOCK_BUFFER) RAM_CLOCK_DRIVER_DELAY=$(TOP_RAM_CLOCK_DRIVER_DELAY) \
  RAM_CLOCK_TOLERANCE=$(TOP_RAM_CLOCK_TOLERANCE) PORT_CLOCK_LIB=$(TOP_PORT_LIB) \
  PORT_CLOCK_PAD_BUFFER=$(TOP_PORT_CLOCK_PAD_BUFFER) PORT_CLOCK_PAD_TOLERANCE=$(TOP_PORT_CLOCK_PAD_TOLERANCE) \
  PORT_CLOCK_PAD_MAX=$(TOP_PORT_CLOCK_PAD_MAX) \
  SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
  ROUTE_ADJUST_M2=$(TOP_ROUTE_ADJUST_M2) ROUTE_ADJUST=$(TOP_ROUTE_ADJUST) ROUTE_ADJUST_M6=$(TOP_ROUTE_ADJUST_M6)

# Scan: sixteen chains of the top's own registers, on scan ports 64 to 79
TOP_SCAN_CHAINS = 16
TOP_PNR_ENV += SCAN_CHAINS=$(TOP_SCAN_CHAINS) SCAN_FIRST_CHAIN=64 SCAN_MAX_LENGTH=2000 SCAN_STRIP=3 \
  SCAN_SYNC_FIRST="*_sync.stage1*" SCAN_LOCKUP_LATCH=DLLx1_ASAP7_75t_R IO_BUFFER=BUFx2_ASAP7_75t_R

TOP_PNR_ENV += OPTIMIZE_SETTINGS=$(TOP_OPTIMIZE_SETTINGS) EXTRA_REPORT=$(TOP_EXTRA_REPORT)

TOP_SETTINGS = $(TOP_PNR_ENV) THREADS=$(THREADS) $(PNR_VERSION)
TOP_SCRIPTS = flow/common/stage.tcl flow/ipw_top/outline.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_OPTIMIZE_SETTINGS)

TOP_STAGES = 2_floorplan 3_macro_place 4_pdn 5_pin_place 5_scan 6_place 6_stitch 7_repair 8_detail_place 9_cts 10_global_route

# Floorplan check and picture
TOP_CHECK_ENV = TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(TOP_MACRO_LEFS)" \
  SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS)
TOP_CHECK_DEF ?= $(TOP_DIR)/8_detail_place.def
TOP_CHECK_SDC_FUNC ?= $(TOP_SDC)
TOP_CHECK_SDC_SHIFT ?= $(TOP_SHIFT_SDC)
TOP_CONSTRAINTS_ENV = LIB_FILES="$(TOP_LAYOUT_LIBS)" CHECK_ODB=$(TOP_DIR)/5_pin_place.odb CHECK_ENDPOINTS=0 \
  SKIP_ENDPOINTS_REASON="the top's chains are stitched after placement" TYPICAL_ONLY_MACROS="fakeram7_256x256 fakeram7_256x32"
OPENROAD ?= openroad
TOP_IMAGE = doc/images/ipw_top_placed.png

# Names, derates and supplies of the floorplan, in each mode
.PHONY: top-constraints
top-constraints: $(TOP_DIR)/5_pin_place.odb
	@$(call layout_stage,$(TOP_CONSTRAINTS_ENV) SDC_FILE=$(TOP_CHECK_SDC_FUNC),flow/check_constraints.tcl,$(TOP_LOGS)/check_constraints_$(notdir $(basename $(TOP_CHECK_SDC_FUNC))).log)
	@grep -E '^(PASS|FAIL|NOTE|      )|check_constraints' $(TOP_LOGS)/check_constraints_$(notdir $(basename $(TOP_CHECK_SDC_FUNC))).log
	@$(call layout_stage,$(TOP_CONSTRAINTS_ENV) SDC_FILE=$(TOP_CHECK_SDC_SHIFT),flow/check_constraints.tcl,$(TOP_LOGS)/check_constraints_$(notdir $(basename $(TOP_CHECK_SDC_SHIFT))).log)
	@grep -E '^(PASS|FAIL|NOTE|      )|check_constraints' $(TOP_LOGS)/check_constraints_$(notdir $(basename $(TOP_CHECK_SDC_SHIFT))).log

.PHONY: top-check-floorplan top-views top-synth top-floorplan top-place top top-report top-check top-image clean-top
top-views: $(TOP_PORT_LEF)
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/5_pin_place.odb
top-place: $(TOP_DIR)/6_place.odb
top: $(TOP_DIR)/8_detail_place.odb

# Partition views
$(TOP_DIR)/ipw_port.inputs: $(TOP_PORT_SOURCE) FORCE
	$(call input_stamp,$< flow/ipw_top/port_abstract.tcl $(PORT_SDC),$(PORT_PNR_ENV) $(PNR_VERSION))

$(TOP_DIR)/ipw_port.lef $(TOP_DIR)/ipw_port.lib &: $(TOP_DIR)/ipw_port.inputs
	@mkdir -p $(TOP_LOGS)
	$(call layout_stage,$(PORT_PNR_ENV) PORT_ODB=$(TOP_PORT_SOURCE) ABSTRACT_LEF=$(TOP_DIR)/ipw_port.lef ABSTRACT_LIB=$(TOP_DIR)/ipw_port.lib,flow/ipw_top/port_abstract.tcl,$(TOP_LOGS)/port_abstract.log)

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

$(TOP_DIR)/5_scan.inputs: $(TOP_DIR)/5_pin_place.odb FORCE
	$(call input_stamp,$< $(TOP_SCRIPTS) flow/ipw_top/5_scan.tcl flow/common/scan_swap.tcl,$(TOP_SETTINGS))

$(TOP_DIR)/6_place.inputs: $(TOP_DIR)/5_scan.odb FORCE
	$(call input_stamp,$< $(TOP_SCRIPTS) flow/ipw_top/6_place.tcl,$(TOP_SETTINGS))

$(TOP_DIR)/6_stitch.inputs: $(TOP_DIR)/6_place.odb FORCE
	$(call input_stamp,$< $(TOP_SCRIPTS) flow/ipw_top/6_stitch.tcl flow/common/scan_stitch.tcl,$(TOP_SETTINGS))

$(TOP_DIR)/7_repair.inputs: $(TOP_DIR)/6_stitch.odb FORCE
	$(call input_stamp,$< $(TOP_SCRIPTS) flow/ipw_top/7_repair.tcl,$(TOP_SETTINGS))

$(TOP_DIR)/8_detail_place.inputs: $(TOP_DIR)/7_repair.odb FORCE
	$(call input_stamp,$< $(TOP_SCRIPTS) flow/ipw_top/8_detail_place.tcl,$(TOP_SETTINGS))

$(TOP_DIR)/9_cts.inputs: $(TOP_DIR)/8_detail_place.odb FORCE
	$(call input_stamp,$< $(TOP_SCRIPTS) flow/ipw_top/9_cts.tcl,$(TOP_SETTINGS) $(TOP_CTS_ENV))

$(TOP_DIR)/10_global_route.inputs: $(TOP_DIR)/9_cts.odb FORCE
	$(call input_stamp,$< $(TOP_SCRIPTS) flow/ipw_top/10_global_route.tcl,$(TOP_SETTINGS))

$(TOP_DIR)/11_route.inputs: $(TOP_DIR)/10_global_route.odb FORCE
	$(call input_stamp,$< $(TOP_SCRIPTS) flow/ipw_top/11_route.tcl flow/ipw_top/notch_guard.tcl,$(TOP_SETTINGS) $(TOP_ROUTE_ENV))

# The route writes its DEF and netlist itself, with the database.
$(TOP_DIR)/11_route.odb: $(TOP_DIR)/11_route.inputs
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	$(call layout_stage,$(TOP_PNR_ENV) $(TOP_ROUTE_ENV),flow/ipw_top/11_route.tcl,$(TOP_LOGS)/11_route.log)

# Routed repair of the last setup and hold misses: on paths with less setup
# slack than the margin (ps), hold buffers are taken out, or made the small
# cell, where hold at FF keeps the aim (ps), and the cells within the strip
# (um) beside the notch keep their wires. The repair times the top's outputs
# within a margin for flat timing (TOP_LAYOUT_SDC).
# Top registers still short of setup (ps) after the routed repair get a
# clock buffer of their own where the paths out of them keep the spare
# setup and the paths into them the hold (ps).
TOP_SKEW_BELOW = 25
TOP_SKEW_SPARE = 60
TOP_SKEW_HOLD = 30
TOP_SKEW_BUFFER = $(TOP_REGISTER_PAD_BUFFER)
# ... and only where its clock, with the buffer's delay (ps), stays within
# this much (ps) of the mean register clock at SS; sign-off holds the port
# registers to 47.1 ps.
TOP_SKEW_DELAY = 25
TOP_SKEW_LATEST = 30
TOP_HOLD_RECOVER_ROUNDS = 3
TOP_HOLD_RECOVER_KEEP = 12
TOP_HOLD_RECOVER_SETUP = 60
TOP_HOLD_RECOVER_SMALL = HB1xp67_ASAP7_75t_R
TOP_LAYOUT_SDC = constraints/ipw_top.func.layout.sdc
# Port buffers whose slew at SS exceeds this (ps) are sized up before the
# routed repair; sign-off's limit is 320 ps.
TOP_PORT_BUFFER_SLEW = 250
TOP_PORT_BUFFER_STRONG = BUFx4f_ASAP7_75t_R
# Sign-off reads the notch as wide metal and wants wires 72 nm off it (um).
TOP_NOTCH_CLEARANCE = 0.072
TOP_ECO_ENV = PORT_BUFFER_SLEW=$(TOP_PORT_BUFFER_SLEW) PORT_BUFFER_STRONG=$(TOP_PORT_BUFFER_STRONG) \
  SKEW_BELOW=$(TOP_SKEW_BELOW) SKEW_SPARE=$(TOP_SKEW_SPARE) SKEW_HOLD=$(TOP_SKEW_HOLD) SKEW_BUFFER=$(TOP_SKEW_BUFFER) \
  SKEW_DELAY=$(TOP_SKEW_DELAY) SKEW_LATEST=$(TOP_SKEW_LATEST) \
  NOTCH_CLEARANCE=$(TOP_NOTCH_CLEARANCE) ROUTE_BOTTOM_LAYER=$(TOP_ROUTE_BOTTOM_LAYER) ROUTE_TOP_LAYER=$(TOP_ROUTE_TOP_LAYER) \
  HOLD_RECOVER_ROUNDS=$(TOP_HOLD_RECOVER_ROUNDS) HOLD_RECOVER_KEEP=$(TOP_HOLD_RECOVER_KEEP) \
  HOLD_RECOVER_SETUP=$(TOP_HOLD_RECOVER_SETUP) HOLD_RECOVER_SMALL=$(TOP_HOLD_RECOVER_SMALL) \
  LAYOUT_SDC_FILE=$(TOP_LAYOUT_SDC) FILL_CELLS="$(TOP_FILL_CELLS)"

$(TOP_DIR)/12_eco.inputs: $(TOP_DIR)/11_route.odb FORCE
	$(call input_stamp,$< $(TOP_SCRIPTS) flow/ipw_top/12_eco.tcl flow/ipw_top/notch_guard.tcl $(TOP_ROUTED_REPAIR) $(TOP_LAYOUT_SDC),$(TOP_SETTINGS) $(TOP_ECO_ENV))

$(TOP_DIR)/12_eco.odb: $(TOP_DIR)/12_eco.inputs
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	$(call layout_stage,$(TOP_PNR_ENV) $(TOP_ECO_ENV) ROUTED_REPAIR=$(TOP_ROUTED_REPAIR),flow/ipw_top/12_eco.tcl,$(TOP_LOGS)/12_eco.log)

# The last stage, whose database, DEF and netlist are the top's own
TOP_FINAL = $(TOP_DIR)/12_eco

# GDS: the partition's own stream, the kit's cells, and empty SRAM cells, as
# the kit has no layout of them
TOP_GDS = $(TOP_DIR)/ipw_top.gds
TOP_GDS_FILES = $(PORT_GDS_FILES) $(PORT_GDS)
TOP_LAYOUT_LEFS = $(TECH_LEF) $(SC_LEF) $(TOP_MACRO_LEFS)

$(TOP_GDS): $(TOP_FINAL).odb $(PORT_GDS) flow/common/gds_merge.py
	@echo "gds: $@"
	@klayout -zz -r flow/common/gds_merge.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TOP_LAYOUT_LEFS)" -rd def_file=$(TOP_FINAL).def -rd top=ipw_top \
	  -rd gds_files="$(TOP_GDS_FILES)" -rd allow_empty="fake.*" -rd out=$@ \
	  > $(TOP_LOGS)/gds.log 2>&1 || { tail -20 $(TOP_LOGS)/gds.log; rm -f $@; exit 1; }

.PHONY: top-cts top-global-route top-route top-eco top-gds top-image-routed
top-cts: $(TOP_DIR)/9_cts.odb
top-global-route: $(TOP_DIR)/10_global_route.odb
top-route: $(TOP_DIR)/11_route.odb
top-eco: $(TOP_FINAL).odb
top-gds: $(TOP_GDS)

$(TOP_STAGES:%=$(TOP_DIR)/%.odb): $(TOP_DIR)/%.odb: $(TOP_DIR)/%.inputs
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	$(call layout_stage,$(TOP_PNR_ENV) $(TOP_STAGE_ENV),flow/ipw_top/$*.tcl,$(TOP_LOGS)/$*.log)

$(TOP_DIR)/9_cts.odb: TOP_STAGE_ENV = $(TOP_CTS_ENV)

# timing at placement and the congestion of a trial global route
top-report: $(TOP_DIR)/8_detail_place.odb
	$(call layout_stage,$(TOP_PNR_ENV),flow/ipw_top/9_report.tcl,$(TOP_LOGS)/9_report.log)
	@grep -E '^(worst slack|tns|Design area)' $(TOP_LOGS)/9_report.log

top-check: $(TOP_DIR)/8_detail_place.odb
	$(call layout_stage,$(TOP_CHECK_ENV) CHECK_DEF=$(TOP_CHECK_DEF),flow/ipw_top/check_floorplan.tcl,$(TOP_LOGS)/check_floorplan.log)
	@grep -E '^(PASS|FAIL|      )|check_floorplan' $(TOP_LOGS)/check_floorplan.log

# The router draws no pictures, so the open tool draws them from the DEF.
top-image: $(TOP_DIR)/8_detail_place.odb
	@mkdir -p $(dir $(TOP_IMAGE))
	env $(TOP_CHECK_ENV) IMAGE_DEF=$(TOP_DIR)/8_detail_place.def IMAGE_PNG=$(abspath $(TOP_IMAGE)) IMAGE_MODE=placement \
	  IMAGE_RESOLUTION=1.0 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/common/image.tcl > $(TOP_LOGS)/image.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/image.log; exit 1; }

TOP_ROUTED_IMAGE = doc/images/ipw_top_routed.png
top-image-routed: $(TOP_FINAL).odb
	@mkdir -p $(dir $(TOP_ROUTED_IMAGE))
	env $(TOP_CHECK_ENV) IMAGE_DEF=$(TOP_FINAL).def IMAGE_PNG=$(abspath $(TOP_ROUTED_IMAGE)) IMAGE_MODE=routing \
	  IMAGE_RESOLUTION=1.0 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/common/image.tcl > $(TOP_LOGS)/image_routed.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/image_routed.log; exit 1; }

clean-top:
	rm -rf $(TOP_DIR)/[1-9]_* $(TOP_DIR)/ipw_port.* $(TOP_LOGS) $(TOP_REPORTS)

# The same check on the floorplan alone, before placement (CI)
TOP_FLOORPLAN_DEF ?= $(TOP_DIR)/5_pin_place.def
top-check-floorplan: $(TOP_DIR)/5_pin_place.odb
	$(call layout_stage,$(TOP_CHECK_ENV) CHECK_DEF=$(TOP_FLOORPLAN_DEF),flow/ipw_top/check_floorplan.tcl,$(TOP_LOGS)/check_floorplan_$(notdir $(basename $(TOP_FLOORPLAN_DEF))).log)
	@grep -E '^(PASS|FAIL)' $(TOP_LOGS)/check_floorplan_$(notdir $(basename $(TOP_FLOORPLAN_DEF))).log
