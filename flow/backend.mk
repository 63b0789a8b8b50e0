# Back end from the placed database: scan chains, clock tree, routing and hand-off
# views. Each stage reruns when the hash of its inputs changes.

BACKEND_DIR ?= build/backend
ECO2_DIR = $(BACKEND_DIR)/eco2
ECO3_DIR = $(BACKEND_DIR)/eco3
BACKEND_THREADS ?= 8
SHIFT_SDC ?= constraints/foggia_brg_shift.sdc
PYTHON_EXE ?= python3
KIT_DIR = $(FLOW_HOME)/platforms/asap7
KLAYOUT_TECH = $(KIT_DIR)/KLayout/asap7.lyt

BACKEND_SETTINGS = FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(BACKEND_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  STAGE_DIR=$(BACKEND_DIR) FLOW_SCRIPTS=flow FLOW_SDC=$(FLOW_SDC) SHIFT_SDC=$(SHIFT_SDC) \
  DESIGN_TOP=$(DESIGN_TOP) TMPDIR=/tmp

# Runs one OpenROAD stage as $(1), logged under $(1)$(2), with extra settings $(3).
define backend_stage
	@echo "backend: $(1)$(2)"
	@start=$$(date +%s); \
	$(BACKEND_SETTINGS) $(3) openroad -no_init -exit flow/$(1).tcl > $(BACKEND_DIR)/$(1)$(2).log 2>&1; \
	status=$$?; echo $$(( $$(date +%s) - start )) > $(BACKEND_DIR)/$(1)$(2).seconds; \
	if [ $$status -ne 0 ]; then tail -20 $(BACKEND_DIR)/$(1)$(2).log; exit $$status; fi
endef

.PHONY: backend-final-clock-check backend-layout-check power-sources backend backend-scan backend-cts backend-clock-check backend-global-route backend-route backend-eco backend-finish backend-gds-check

backend: backend-finish backend-clock-check backend-final-clock-check backend-gds-check backend-layout-check
backend-scan: $(BACKEND_DIR)/scan_chains.odb
backend-cts: $(BACKEND_DIR)/cts.odb
backend-global-route: $(BACKEND_DIR)/global_route.odb
backend-route: $(BACKEND_DIR)/route.odb
backend-eco: $(ECO2_DIR)/eco.odb
backend-finish: $(BACKEND_DIR)/final.def $(BACKEND_DIR)/final_slow.spef $(BACKEND_DIR)/final_fast.spef $(BACKEND_DIR)/final.gds

# placed database
$(BACKEND_DIR)/place.hash: FORCE $(FLOW_DIR)/place.odb
	@$(STAMP) $@ $(FLOW_DIR)/place.odb

$(BACKEND_DIR)/place.odb: $(BACKEND_DIR)/place.hash
	cp $(FLOW_DIR)/place.odb $@

# scan chains
$(BACKEND_DIR)/scan_chains.hash: FORCE $(BACKEND_DIR)/place.odb
	@$(STAMP) $@ $(BACKEND_DIR)/place.odb flow/scan_chains.tcl $(OPENROAD_COMMON) $(FLOW_SDC)

$(BACKEND_DIR)/scan_chains.odb: $(BACKEND_DIR)/scan_chains.hash
	$(call backend_stage,scan_chains)

# clock trees and hold repair
$(BACKEND_DIR)/cts.hash: FORCE $(BACKEND_DIR)/scan_chains.odb
	@$(STAMP) $@ $(BACKEND_DIR)/scan_chains.odb flow/cts.tcl flow/macro_branch.tcl flow/routing_layers.tcl $(OPENROAD_COMMON) $(FLOW_SDC) $(SHIFT_SDC)

$(BACKEND_DIR)/cts.odb: $(BACKEND_DIR)/cts.hash
	$(call backend_stage,cts)

backend-clock-check: $(BACKEND_DIR)/cts.odb
	$(BACKEND_SETTINGS) CHECK_DB=$(BACKEND_DIR)/cts.odb FLOW_CORNERS="slow typical fast" openroad -no_init -exit scripts/check_clock_tree.tcl \
	  > $(BACKEND_DIR)/check_clock_tree.log 2>&1 || { tail -30 $(BACKEND_DIR)/check_clock_tree.log; exit 1; }
	tail -1 $(BACKEND_DIR)/check_clock_tree.log

# the same check on the final layout with its extracted parasitics
backend-final-clock-check: $(BACKEND_DIR)/final.def $(BACKEND_DIR)/final_slow.spef $(BACKEND_DIR)/final_fast.spef
	$(BACKEND_SETTINGS) CHECK_DB=$(BACKEND_DIR)/final.odb CHECK_SPEF_SLOW=$(BACKEND_DIR)/final_slow.spef \
	  CHECK_SPEF_FAST=$(BACKEND_DIR)/final_fast.spef FLOW_CORNERS="slow typical fast" openroad -no_init -exit scripts/check_clock_tree.tcl \
	  > $(BACKEND_DIR)/check_clock_tree_final.log 2>&1 || { tail -30 $(BACKEND_DIR)/check_clock_tree_final.log; exit 1; }
	tail -1 $(BACKEND_DIR)/check_clock_tree_final.log

# global route and repair
$(BACKEND_DIR)/global_route.hash: FORCE $(BACKEND_DIR)/cts.odb
	@$(STAMP) $@ $(BACKEND_DIR)/cts.odb flow/global_route.tcl flow/routing_layers.tcl $(OPENROAD_COMMON) $(FLOW_SDC)

$(BACKEND_DIR)/global_route.odb: $(BACKEND_DIR)/global_route.hash
	$(call backend_stage,global_route)

# detailed route and fill
$(BACKEND_DIR)/route.hash: FORCE $(BACKEND_DIR)/global_route.odb
	@$(STAMP) $@ $(BACKEND_DIR)/global_route.odb flow/route.tcl flow/routing_layers.tcl $(OPENROAD_COMMON) $(FLOW_SDC)

$(BACKEND_DIR)/route.odb: $(BACKEND_DIR)/route.hash
	$(call backend_stage,route)

# Timing ECO on extracted parasitics: repairs and legalization with the other
# cells held, then a detailed route of every net from its guides.
$(BACKEND_DIR)/eco_placed.hash: FORCE $(BACKEND_DIR)/route.odb
	@$(STAMP) $@ $(BACKEND_DIR)/route.odb flow/eco.tcl flow/routing_layers.tcl flow/clock_arrival.tcl flow/macro_branch.tcl $(OPENROAD_COMMON) $(FLOW_SDC)

$(BACKEND_DIR)/eco_placed.odb: $(BACKEND_DIR)/eco_placed.hash
	$(call backend_stage,eco)

$(BACKEND_DIR)/eco_routed.hash: FORCE $(BACKEND_DIR)/eco_placed.odb
	@$(STAMP) $@ $(BACKEND_DIR)/eco_placed.odb flow/eco_route.tcl flow/routing_layers.tcl $(OPENROAD_COMMON) $(FLOW_SDC)

$(BACKEND_DIR)/eco_routed.odb: $(BACKEND_DIR)/eco_routed.hash
	$(call backend_stage,eco_route)

# macro branch buffers and fill, on the parasitics the route stage extracted
$(BACKEND_DIR)/eco.hash: FORCE $(BACKEND_DIR)/eco_routed.odb
	@$(STAMP) $@ $(BACKEND_DIR)/eco_routed.odb $(BACKEND_DIR)/eco/eco.spef flow/eco_fill.tcl flow/clock_arrival.tcl $(OPENROAD_COMMON) $(FLOW_SDC)

$(BACKEND_DIR)/eco.odb: $(BACKEND_DIR)/eco.hash
	$(call backend_stage,eco_fill)

# Second ECO round on the first round's routed and filled database. The same
# three scripts run in a folder of their own, where that database stands as
# route.odb, and the nets that the round leaves alone keep their global routes.
# After one round, setup at bank 1's payload array read -9.7 ps on estimated
# wires and -66.4 ps after the reroute (run 022).
ECO2_SETTINGS = STAGE_DIR=$(ECO2_DIR) ECO_KEEP_GUIDES=1

$(ECO2_DIR)/route.odb: $(BACKEND_DIR)/eco.odb
	mkdir -p $(ECO2_DIR)
	cp $< $@

$(ECO2_DIR)/eco_placed.hash: FORCE $(ECO2_DIR)/route.odb
	@$(STAMP) $@ $(ECO2_DIR)/route.odb flow/eco.tcl flow/routing_layers.tcl flow/clock_arrival.tcl flow/macro_branch.tcl $(OPENROAD_COMMON) $(FLOW_SDC)

$(ECO2_DIR)/eco_placed.odb: $(ECO2_DIR)/eco_placed.hash
	$(call backend_stage,eco,_2,$(ECO2_SETTINGS))

$(ECO2_DIR)/eco_routed.hash: FORCE $(ECO2_DIR)/eco_placed.odb
	@$(STAMP) $@ $(ECO2_DIR)/eco_placed.odb flow/eco_route.tcl flow/routing_layers.tcl $(OPENROAD_COMMON) $(FLOW_SDC)

$(ECO2_DIR)/eco_routed.odb: $(ECO2_DIR)/eco_routed.hash
	$(call backend_stage,eco_route,_2,$(ECO2_SETTINGS))

$(ECO2_DIR)/eco.hash: FORCE $(ECO2_DIR)/eco_routed.odb
	@$(STAMP) $@ $(ECO2_DIR)/eco_routed.odb $(ECO2_DIR)/eco/eco.spef flow/eco_fill.tcl flow/clock_arrival.tcl $(OPENROAD_COMMON) $(FLOW_SDC)

$(ECO2_DIR)/eco.odb: $(ECO2_DIR)/eco.hash
	$(call backend_stage,eco_fill,_2,$(ECO2_SETTINGS))

# Threshold swaps on the extraction of the better of the two rounds: SLVT on
# failing setup paths, LVT on failing hold paths, without a new route. On run
# 032's second round they took setup at SS from -20.6 to +0.2 ps.
$(BACKEND_DIR)/eco_swap.hash: FORCE $(BACKEND_DIR)/eco.odb $(ECO2_DIR)/eco.odb
	@$(STAMP) $@ $(BACKEND_DIR)/eco.odb $(ECO2_DIR)/eco.odb $(BACKEND_DIR)/eco/eco.spef $(ECO2_DIR)/eco/eco.spef \
	  flow/eco_swap.tcl $(OPENROAD_COMMON) $(FLOW_SDC)

$(BACKEND_DIR)/eco_swap.odb: $(BACKEND_DIR)/eco_swap.hash
	$(call backend_stage,eco_swap,,ECO_ROUNDS="$(BACKEND_DIR) $(ECO2_DIR)")

# Cells that make detours on the failing setup paths, moved on the swapped
# database in a folder of its own (flow/eco_relocate.tcl), then the ECO route
# and fill stages and the swaps again there. On run 037 every setup miss at SS
# ran through one such cell.
ECO3_SETTINGS = STAGE_DIR=$(ECO3_DIR)

$(ECO3_DIR)/route.odb: $(BACKEND_DIR)/eco_swap.odb
	mkdir -p $(ECO3_DIR)
	cp $< $@

$(ECO3_DIR)/eco_placed.hash: FORCE $(ECO3_DIR)/route.odb
	@$(STAMP) $@ $(ECO3_DIR)/route.odb flow/eco_relocate.tcl flow/routing_layers.tcl flow/clock_arrival.tcl $(OPENROAD_COMMON) $(FLOW_SDC)

$(ECO3_DIR)/eco_placed.odb: $(ECO3_DIR)/eco_placed.hash
	$(call backend_stage,eco_relocate,,$(ECO3_SETTINGS))

$(ECO3_DIR)/eco_routed.hash: FORCE $(ECO3_DIR)/eco_placed.odb
	@$(STAMP) $@ $(ECO3_DIR)/eco_placed.odb flow/eco_route.tcl flow/routing_layers.tcl $(OPENROAD_COMMON) $(FLOW_SDC)

$(ECO3_DIR)/eco_routed.odb: $(ECO3_DIR)/eco_routed.hash
	$(call backend_stage,eco_route,_3,$(ECO3_SETTINGS))

$(ECO3_DIR)/eco.hash: FORCE $(ECO3_DIR)/eco_routed.odb
	@$(STAMP) $@ $(ECO3_DIR)/eco_routed.odb $(ECO3_DIR)/eco/eco.spef flow/eco_fill.tcl flow/clock_arrival.tcl $(OPENROAD_COMMON) $(FLOW_SDC)

$(ECO3_DIR)/eco.odb: $(ECO3_DIR)/eco.hash
	$(call backend_stage,eco_fill,_3,$(ECO3_SETTINGS))

$(ECO3_DIR)/eco_swap.hash: FORCE $(ECO3_DIR)/eco.odb
	@$(STAMP) $@ $(ECO3_DIR)/eco.odb $(ECO3_DIR)/eco/eco.spef flow/eco_swap.tcl $(OPENROAD_COMMON) $(FLOW_SDC)

$(ECO3_DIR)/eco_swap.odb: $(ECO3_DIR)/eco_swap.hash
	$(call backend_stage,eco_swap,_3,$(ECO3_SETTINGS) ECO_ROUNDS="$(ECO3_DIR)")

# Launch clock swaps for the setup misses that the swaps leave, on the same
# extraction (flow/eco_skew.tcl).
$(ECO3_DIR)/eco_skew.hash: FORCE $(ECO3_DIR)/eco_swap.odb
	@$(STAMP) $@ $(ECO3_DIR)/eco_swap.odb $(ECO3_DIR)/eco/eco.spef flow/eco_skew.tcl flow/clock_arrival.tcl $(OPENROAD_COMMON) $(FLOW_SDC)

$(ECO3_DIR)/eco_skew.odb: $(ECO3_DIR)/eco_skew.hash
	$(call backend_stage,eco_skew,,$(ECO3_SETTINGS))

# hand-off views: layout, netlist and abstract, then parasitics one corner a run
FINISH_SETTINGS = FINISH_DB=$(ECO3_DIR)/eco_skew.odb

$(BACKEND_DIR)/finish.hash: FORCE $(ECO3_DIR)/eco_skew.odb
	@$(STAMP) $@ $(ECO3_DIR)/eco_skew.odb flow/finish.tcl $(OPENROAD_COMMON) $(FLOW_SDC)

$(BACKEND_DIR)/final.def: $(BACKEND_DIR)/finish.hash
	$(call backend_stage,finish,,FINISH_VIEW=layout $(FINISH_SETTINGS))

$(BACKEND_DIR)/final_%.spef: $(BACKEND_DIR)/finish.hash
	$(call backend_stage,finish,_$*,FINISH_VIEW=$* $(FINISH_SETTINGS))

# The KLayout technology is a run-time copy of the kit's, with absolute LEF paths
# because KLayout reads them relative to the DEF. The kit ships no layout for the
# fakeram macros, so their cells stay empty.
$(BACKEND_DIR)/final.gds: $(BACKEND_DIR)/final.def
	sed -e 's|<base-path>.*</base-path>|<base-path>$(KIT_DIR)/KLayout</base-path>|' \
	  -e 's|<lef-files>.*</lef-files>|<lef-files>$(abspath $(PLATFORM_DIR))/asap7_tech_7m.lef</lef-files><lef-files>$(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef</lef-files><lef-files>$(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef</lef-files><lef-files>$(KIT_DIR)/lef/fakeregfile_64x64.lef</lef-files><lef-files>$(KIT_DIR)/lef/fakeram7_128x64.lef</lef-files><lef-files>$(KIT_DIR)/lef/fakeram7_64x256.lef</lef-files>|' \
	  $(KLAYOUT_TECH) > $(BACKEND_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(abspath $<) \
	  -rd in_files="$(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(abspath $(BACKEND_DIR))/klayout.lyt \
	  -rd out_file=$(abspath $@) -r $(FLOW_HOME)/util/def2stream.py > $(BACKEND_DIR)/gds.log 2>&1 \
	  || { tail -20 $(BACKEND_DIR)/gds.log; exit 1; }

backend-gds-check: $(BACKEND_DIR)/final.gds
	$(PYTHON_EXE) scripts/check_gds_layers.py $< --technology $(KLAYOUT_TECH)

# Floorplan targets again on the routed database: utilization, SLVT share, grid
# share on M6 and M7, halos, pin sides and scan.
backend-layout-check: $(BACKEND_DIR)/final.def
	$(BACKEND_SETTINGS) STAGE_DB=$(BACKEND_DIR)/final.odb CHECK_LEGAL_CELLS=1 UTILISATION_BAND="48.5 56" openroad -no_init -exit \
	  scripts/check_floorplan.tcl > $(BACKEND_DIR)/check_layout.log 2>&1 || { tail -30 $(BACKEND_DIR)/check_layout.log; exit 1; }
	tail -4 $(BACKEND_DIR)/check_layout.log

# sign-off feed points on the M7 straps
power-sources: $(FLOW_DIR)/pdn.odb
	$(BACKEND_SETTINGS) SOURCE_DB=$(FLOW_DIR)/pdn.odb SOURCE_TOML=signoff/foggia_brg.power.toml \
	  openroad -no_init -exit scripts/power_sources.tcl

# Bad inputs: each of the project's own layout checks must fail on its case.
CASES_DIR ?= build/cases
FLOORPLAN_FAULTS = slvt grid utilization outline scan scan_enable pin_side

# Runs $(1) and succeeds only if it fails, logging to $(2).
define expect_failure
	@if $(1) > $(2) 2>&1; then echo "check-cases: $(2) passed a bad input"; exit 1; \
	else echo "check-cases: failed as expected, $$(grep -m1 -i fail $(2))"; fi
endef

.PHONY: check-cases
check-cases: $(FLOW_DIR)/place.odb
	mkdir -p $(CASES_DIR)
	$(PYTHON_EXE) tests/cases/gds_layers.py $(CASES_DIR)
	$(call expect_failure,$(PYTHON_EXE) scripts/check_gds_layers.py $(CASES_DIR)/gds_shape_on_m8.gds --technology $(KLAYOUT_TECH),$(CASES_DIR)/gds_m8.log)
	$(call expect_failure,$(BACKEND_SETTINGS) CHECK_DB=tests/cases/clock_tree_late_macro.def FLOW_SDC=tests/cases/clock_tree_late_macro.sdc FLOW_CORNERS="slow typical fast" \
	  openroad -no_init -exit scripts/check_clock_tree.tcl,$(CASES_DIR)/clock_late_macro.log)
	$(call expect_failure,$(BACKEND_SETTINGS) CHECK_DB=tests/cases/clock_tree_late_macro.def FLOW_SDC=tests/cases/clock_tree_slew_limit.sdc FLOW_CORNERS="slow typical fast" \
	  openroad -no_init -exit scripts/check_clock_tree.tcl,$(CASES_DIR)/clock_slew.log)
	for fault in $(FLOORPLAN_FAULTS); do \
	  FAULT=$$fault STAGE_DB=$(FLOW_DIR)/place.odb OUT_DB=$(CASES_DIR)/floorplan_$$fault.odb \
	    openroad -no_init -exit tests/cases/floorplan_faults.tcl > $(CASES_DIR)/floorplan_$$fault.make.log 2>&1 || exit 1; \
	  if $(BACKEND_SETTINGS) STAGE_DB=$(CASES_DIR)/floorplan_$$fault.odb CHECK_LEGAL_CELLS=1 openroad -no_init -exit \
	    scripts/check_floorplan.tcl > $(CASES_DIR)/floorplan_$$fault.log 2>&1; then \
	    echo "check-cases: floorplan check passed the $$fault fault"; exit 1; fi; \
	  echo "check-cases: floorplan $$fault failed as expected, $$(grep -m1 FAIL $(CASES_DIR)/floorplan_$$fault.log)"; \
	done
	python3 tests/cases/scan_broken_chain.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(CASES_DIR)/scan_cut --fault cut --chain 3
	$(call expect_failure,$(MAKE) scan-sim SCAN_NETLIST=$(CASES_DIR)/scan_cut/netlist.v \
	  SCAN_CHAINS=$(CASES_DIR)/scan_cut/scan_chains.txt SCAN_SIM_DIR=$(CASES_DIR)/scan_cut_sim,$(CASES_DIR)/scan_cut.log)
