# Scan shift through every chain of the top: the eight partitions and the top's own

TOP_SCAN_PORT_NETLIST ?= $(PORT_FINAL).v
TOP_SCAN_PORT_REPORT ?= $(PORT_REPORTS)/scan_chains.txt
TOP_SCAN_NETLIST ?= $(if $(wildcard $(TOP_FINAL).v),$(TOP_FINAL).v,$(TOP_DIR)/6_stitch.v)
TOP_SCAN_REPORT ?= $(TOP_REPORTS)/scan_chains.txt
TOP_SCAN_DIR = $(TOP_DIR)/scan_sim/$(notdir $(basename $(TOP_SCAN_NETLIST)))
TOP_SCAN_FAULTS = $(TOP_DIR)/scan_sim/faults

.PHONY: top-scan-sim top-scan-sim-fault

top-scan-sim:
	@flow/scan_shift.sh $(TOP_SCAN_PORT_NETLIST) $(TOP_SCAN_PORT_REPORT) $(TOP_SCAN_DIR) $(TOP_SCAN_NETLIST) $(TOP_SCAN_REPORT)
	@$(call simulate,$(TOP_SCAN_DIR)/files.f,scan_shift_top_tb,$(TOP_SCAN_DIR)/sim.log) \
	  || { grep -E '^chain [0-9]+ .* [1-9][0-9]* wrong$$' $(TOP_SCAN_DIR)/sim.log; exit 1; }
	@grep 'scan shift' $(TOP_SCAN_DIR)/sim.log
	@echo "top-scan-sim: $$(grep -cE '^chain [0-9]+ .* 0 wrong$$' $(TOP_SCAN_DIR)/sim.log) of 80 chains passed"

# Planted fault
# The first scan input in the top's netlist is tied low. The run must fail,
# on exactly one of the top's chains and on none of the partitions'.
top-scan-sim-fault:
	@mkdir -p $(TOP_SCAN_FAULTS)
	@sed -E "0,/\.SI\([^)]*\)/s//.SI(1'b0)/" $(TOP_SCAN_NETLIST) > $(TOP_SCAN_FAULTS)/broken_chain.v
	@if cmp -s $(TOP_SCAN_NETLIST) $(TOP_SCAN_FAULTS)/broken_chain.v; then \
	  echo "FAIL  no scan input to break in $(TOP_SCAN_NETLIST)"; exit 1; fi
	@if $(MAKE) --no-print-directory top-scan-sim TOP_SCAN_NETLIST=$(TOP_SCAN_FAULTS)/broken_chain.v > $(TOP_SCAN_FAULTS)/broken_chain.log 2>&1; then \
	  echo "FAIL  the scan shift run passed a broken chain"; exit 1; fi
	@log=$(TOP_DIR)/scan_sim/broken_chain/sim.log; \
	  grep -q 'bits wrong' $$log || { echo "FAIL  the broken chain was not the reason"; tail -5 $(TOP_SCAN_FAULTS)/broken_chain.log; exit 1; }; \
	  grep -E '^chain [0-9]+ .* [1-9][0-9]* wrong$$' $$log; \
	  failed=$$(grep -cE '^chain [0-9]+ \(top chain [0-9]+\).* [1-9][0-9]* wrong$$' $$log); \
	  others=$$(grep -cE '^chain [0-9]+ \(u_port.* [1-9][0-9]* wrong$$' $$log); \
	  [ "$$failed" -eq 1 ] && [ "$$others" -eq 0 ] || { echo "FAIL  expected one broken top chain, saw $$failed top and $$others partition chains"; exit 1; }
	@echo "PASS  a broken chain fails the top's scan shift run"
