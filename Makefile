# Clavichord-IPW build

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD = build

# ASAP7, slow corner (SS, 0.63 V, 100 C), RVT
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
SS_LIBS = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

.PHONY: all FORCE
.DELETE_ON_ERROR:

all: port

# A stage's .inputs file lists the hashes of its inputs and its settings, and
# is rewritten only when they change, so a stage is redone when the content
# of its inputs changes, not their dates.
define input_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

include tools/tools.mk
include flow/ipw_port/rules.mk
include flow/ipw_top/rules.mk
include flow/flat/rules.mk
include flow/handoff/rules.mk
-include flow/scan/rules.mk
-include flow/power/rules.mk

# Bench cases from the reference model
.PHONY: cases xcheck ci
cases:
	python3 model/make_cases.py tests/cases

# No control output unknown after reset, in a four-state run
xcheck:
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" sh tests/xcheck.sh

# The test command of CI
ci:
	bash scripts/ci.sh

# Bench runs beyond the twelve that sign-off's bench list holds, each on its
# own, and the partition's unit bench of a lane reset inside a packet. Both
# fail when a run does not pass; make -k goes on to the other runs.
BENCH_SOURCES = rtl/common/ipw_pkg.sv $(filter-out rtl/common/ipw_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(wildcard rtl/port/*.sv rtl/top/*.sv macros/*.sv)
EXTRA_RUNS = reset_outputs stream_wrap short_packets link_turns long_packets short_reset chain_walk
# Runs that fail on the design, each a listed miss (signoff/pending)
MISSED_RUNS = link_banks
EXTRA_RUN_TARGETS = $(EXTRA_RUNS:%=bench-run-%) $(MISSED_RUNS:%=bench-run-%)
EXTRA_DIR = $(BUILD)/tb/extra
LANE_RESET_DIR = $(BUILD)/tb/lane_reset

.PHONY: bench-extra bench-misses lane-reset-sim $(EXTRA_RUN_TARGETS)
bench-extra: $(EXTRA_RUNS:%=bench-run-%)
bench-misses: $(MISSED_RUNS:%=bench-run-%)

$(EXTRA_RUN_TARGETS): bench-run-%:
	@mkdir -p $(EXTRA_DIR)
	@printf '%s\n' $(BENCH_SOURCES) tb/ipw_tb_pkg.sv tb/ipw_tb.sv +test=$* +period_ns=0.9412 > $(EXTRA_DIR)/$*.f
	@$(call simulate,$(EXTRA_DIR)/$*.f,ipw_tb,$(EXTRA_DIR)/$*.log)
	@if grep -qx "BENCH PASS" $(EXTRA_DIR)/$*.log && ! grep -q "BENCH FAIL" $(EXTRA_DIR)/$*.log; then \
	  echo "$*: PASS"; \
	else \
	  echo "$*: FAIL ($(EXTRA_DIR)/$*.log)"; grep -m 10 "^ERROR\|BENCH FAIL" $(EXTRA_DIR)/$*.log; exit 1; \
	fi

lane-reset-sim:
	@mkdir -p $(LANE_RESET_DIR)
	@printf '%s\n' $(filter-out rtl/top/%,$(BENCH_SOURCES)) tb/unit/ipw_port_lane_reset_tb.sv > $(LANE_RESET_DIR)/files.f
	@$(call simulate,$(LANE_RESET_DIR)/files.f,ipw_port_lane_reset_tb,$(LANE_RESET_DIR)/run.log)
	@if grep -qx "PASS" $(LANE_RESET_DIR)/run.log && ! grep -q "^ERROR" $(LANE_RESET_DIR)/run.log; then \
	  echo "lane-reset-sim: PASS"; \
	else \
	  echo "lane-reset-sim: FAIL ($(LANE_RESET_DIR)/run.log)"; grep -m 10 "^ERROR\|FAIL" $(LANE_RESET_DIR)/run.log; exit 1; \
	fi

# Both levels from a clean checkout to GDS, the sign-off command on each,
# and the project's own checks
.PHONY: signoff handoff
signoff:
	bash scripts/signoff.sh

# Hand-off views of both levels: GDS, abstract, Liberty at each corner,
# netlists, parasitics and constraints (flow/handoff/rules.mk)
handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)
