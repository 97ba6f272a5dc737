# Flat timing across the hierarchy: the top and every partition copy from
# their own netlists and parasitics

FLAT_DIR ?= $(BUILD)/flat
FLAT_LOGS = $(FLAT_DIR)/logs
FLAT_THREADS = 4

# Partition
FLAT_PORT_ODB ?= $(PORT_FINAL).odb
FLAT_PORT_NETLIST ?= $(PORT_FINAL).v
FLAT_PORT_SPEF ?= $(PORT_DIR)/ipw_port.spef
FLAT_PORT_INSTANCES = u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7

# Top
# FLAT_TOP_PARASITICS=estimate is for development only. It times the placed
# top from its placement estimate, with no clock tree, so its clock figures
# and slack say little about the routed top. The estimate also leaves the
# nets of tie cells without parasitics, so the annotation check fails there.
FLAT_TOP_PARASITICS ?= extract
ifeq ($(FLAT_TOP_PARASITICS),estimate)
FLAT_TOP_ODB ?= $(TOP_DIR)/8_detail_place.odb
FLAT_TOP_NETLIST ?= $(FLAT_DIR)/ipw_top_placed.v
FLAT_TOP_SPEF ?= $(FLAT_DIR)/ipw_top_estimate.spef
else
FLAT_TOP_ODB ?= $(TOP_FINAL).odb
FLAT_TOP_NETLIST ?= $(TOP_FINAL).v
FLAT_TOP_SPEF ?= $(TOP_DIR)/ipw_top.spef
endif

# Libraries: the kit's cells at each corner and the RAMs' typical views
FLAT_RAM_LIBS = $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram7_256x32.lib
FLAT_LIBS_ss = $(PORT_LAYOUT_LIBS) $(FLAT_RAM_LIBS)
FLAT_LIBS_ff = $(PORT_LAYOUT_FF_LIBS) $(FLAT_RAM_LIBS)

# The specification's clock limits for the whole block, in ps, and the
# sinks that they name
FLAT_LIMITS = FLAT_CORE_INSERTION=595 FLAT_CORE_SKEW=100 FLAT_LANE_INSERTION=350 FLAT_CAPTURE_SKEW=80 \
  FLAT_CAPTURE_FLOPS=266 FLAT_CAPTURE_CELLS="u_capture.beat_*" FLAT_RAM_CLOCK_PINS="clk rclk wclk"

FLAT_RUNS = func_ss func_ff shift_ss shift_ff

# $(call flat_session,ENVIRONMENT,SCRIPT,LOG): one session of the layout tool
flat_session = env $(1) $(PNR) -threads $(FLAT_THREADS) $(2) > $(3) 2>&1

.PHONY: flat-timing port-spef top-spef $(FLAT_RUNS:%=flat-timing-%)

port-spef: $(FLAT_PORT_SPEF)
top-spef: $(FLAT_TOP_SPEF)

$(FLAT_PORT_SPEF): $(FLAT_PORT_ODB) flow/flat/spef.tcl
	@mkdir -p $(FLAT_LOGS)
	@echo "spef: $@"
	@$(call flat_session,PLATFORM_DIR=$(PLATFORM_DIR) SPEF_ODB=$< SPEF_SOURCE=extract SPEF_FILE=$@,flow/flat/spef.tcl,$(FLAT_LOGS)/port_spef.log) \
	  || { tail -20 $(FLAT_LOGS)/port_spef.log; rm -f $@; exit 1; }

ifeq ($(FLAT_TOP_PARASITICS),estimate)
$(FLAT_TOP_SPEF) $(FLAT_TOP_NETLIST) &: $(FLAT_TOP_ODB) flow/flat/spef.tcl
	@mkdir -p $(FLAT_LOGS)
	@echo "spef: $(FLAT_TOP_SPEF) (placement estimate)"
	@$(call flat_session,PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$(TOP_LIBS)" WIRE_LAYERS="$(TOP_WIRE_LAYERS)" \
	  SPEF_ODB=$< SPEF_SOURCE=estimate SPEF_FILE=$(FLAT_TOP_SPEF) SPEF_NETLIST=$(FLAT_TOP_NETLIST),flow/flat/spef.tcl,$(FLAT_LOGS)/top_spef.log) \
	  || { tail -20 $(FLAT_LOGS)/top_spef.log; rm -f $(FLAT_TOP_SPEF) $(FLAT_TOP_NETLIST); exit 1; }
else
$(FLAT_TOP_SPEF): $(FLAT_TOP_ODB) flow/flat/spef.tcl
	@mkdir -p $(FLAT_LOGS)
	@echo "spef: $@"
	@$(call flat_session,PLATFORM_DIR=$(PLATFORM_DIR) SPEF_ODB=$< SPEF_SOURCE=extract SPEF_FILE=$@,flow/flat/spef.tcl,$(FLAT_LOGS)/top_spef.log) \
	  || { tail -20 $(FLAT_LOGS)/top_spef.log; rm -f $@; exit 1; }
endif

# The top's parasitics are made only once its database is there. Without
# it, each session stops on the missing file.
FLAT_INPUTS = $(FLAT_PORT_SPEF) $(if $(wildcard $(FLAT_TOP_ODB)),$(FLAT_TOP_SPEF))

# Each session stops make where it fails; make -k runs the other three too.
flat-timing: $(FLAT_RUNS:%=flat-timing-%)

$(FLAT_RUNS:%=flat-timing-%): flat-timing-%: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_LOGS)
	@echo "flat timing: $*"
	@$(call flat_session,FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) $(FLAT_LIMITS) \
	  FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) \
	  FLAT_LIB_FILES="$(FLAT_LIBS_$(lastword $(subst _, ,$*)))" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) FLAT_PORT_SPEF=$(FLAT_PORT_SPEF) \
	  FLAT_PORT_INSTANCES="$(FLAT_PORT_INSTANCES)" \
	  SDC_FILE=constraints/ipw_top.$(firstword $(subst _, ,$*)).sdc \
	  FLAT_SDC_FILE=constraints/ipw_top.$(firstword $(subst _, ,$*)).flat.sdc FLAT_REPORTS=$(FLAT_DIR)/$*,flow/flat/flat_timing.tcl,$(FLAT_LOGS)/$*.log); \
	  status=$$?; grep -E '^(PASS|FAIL|NOTE)|^core_clk|^flat_timing' $(FLAT_LOGS)/$*.log; \
	  if [ $$status -ne 0 ]; then grep -E '^(Error|\[ERROR)' $(FLAT_LOGS)/$*.log | tail -5; exit 1; fi
