# Scan shift simulation of the final netlist

SCAN_NETLIST ?= build/backend/final.v
SCAN_CHAINS ?= build/backend/scan_chains.txt
SCAN_SIM_DIR ?= build/scan_sim
SCAN_SIM_JOBS ?= 4

.PHONY: scan-sim

scan-sim:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) \
	  --chains $(SCAN_CHAINS) --out $(SCAN_SIM_DIR) --jobs $(SCAN_SIM_JOBS)
