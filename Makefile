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

# Both levels from a clean checkout to GDS, the sign-off command on each,
# and the project's own checks
.PHONY: signoff handoff
signoff:
	bash scripts/signoff.sh

# Hand-off views of both levels: GDS, abstract, Liberty at each corner,
# netlists, parasitics and constraints (flow/handoff/rules.mk)
handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)
