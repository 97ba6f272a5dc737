# Power and static IR drop of ipw_port from a gate-level workload run

POWER_DIR = $(BUILD)/ipw_port/power
POWER_NETLIST ?= $(PORT_FINAL).v
POWER_ODB ?= $(PORT_FINAL).odb
POWER_SIM_DIR ?= $(POWER_DIR)/workload
POWER_SIM_THREADS ?= 4
POWER_SIM_TRACE ?= 1

# Activity of u_port0 over the workload, from the SAIF of the run below.
# With POWER_SAIF empty the estimate is vectorless, from POWER_INPUT_ACTIVITY
# toggles per core_clk cycle on every input.
POWER_SAIF ?= $(POWER_SIM_DIR)/u_port0.saif
POWER_SCOPE = ipw_tb/dut/u_port0
POWER_INPUT_ACTIVITY = 0.2
POWER_MIN_ANNOTATED_PCT = 95

# Typical corner, as sign-off takes power, with the staging RAMs at the
# specification's 0.6 mW each
POWER_LIB_FILES = $(PORT_LAYOUT_TT_LIBS)
POWER_RAM_CELL = fakeregfile_64x64
POWER_RAM_MW = 0.6

# The drop is taken against the SS supply, and the partition's share of the
# specification's 3% is 1%.
POWER_SUPPLY_V = 0.63
POWER_DROP_SHARE_PCT = 1.0
POWER_PIN_LAYER = M6
POWER_FEED_PITCH = 10.8

POWER_ENV = POWER_ODB=$(POWER_ODB) POWER_LIB_FILES="$(POWER_LIB_FILES)" POWER_SDC=$(PORT_SDC) \
  PLATFORM_DIR=$(PLATFORM_DIR) POWER_DIR=$(POWER_DIR) POWER_SAIF=$(POWER_SAIF) POWER_SCOPE=$(POWER_SCOPE) \
  POWER_INPUT_ACTIVITY=$(POWER_INPUT_ACTIVITY) POWER_RAM_CELL=$(POWER_RAM_CELL) POWER_RAM_MW=$(POWER_RAM_MW) \
  POWER_SUPPLY_V=$(POWER_SUPPLY_V) POWER_PIN_LAYER=$(POWER_PIN_LAYER) POWER_FEED_PITCH=$(POWER_FEED_PITCH)

.PHONY: port-gate-workload port-power

port-gate-workload:
	@THREADS=$(POWER_SIM_THREADS) POWER_TRACE=$(POWER_SIM_TRACE) flow/power/gate_workload.sh $(POWER_NETLIST) $(POWER_SIM_DIR)

# A missing activity file stops the run rather than falling back to vectorless.
port-power:
	@mkdir -p $(POWER_DIR)
	@test -s $(POWER_ODB) || { echo "port-power: no layout $(POWER_ODB)"; exit 1; }
	@test -z "$(POWER_SAIF)" || test -s $(POWER_SAIF) || { echo "port-power: no activity file $(POWER_SAIF)"; exit 1; }
	@rm -f $(POWER_DIR)/power.json $(POWER_DIR)/*.voltage.csv $(POWER_DIR)/summary.txt
	@$(call layout_stage,$(POWER_ENV),flow/power/port_power.tcl,$(POWER_DIR)/power.log)
	@python3 flow/power/check_power.py $(POWER_DIR) $(POWER_SUPPLY_V) $(POWER_DROP_SHARE_PCT) \
	  $(POWER_MIN_ANNOTATED_PCT) > $(POWER_DIR)/summary.txt; \
	  status=$$?; cat $(POWER_DIR)/summary.txt; exit $$status
