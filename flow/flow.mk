# Implementation flow through placement. Each stage reruns when the hash of its
# inputs changes, not when a file date moves.

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
FLOW_DESIGN ?= design.json
FLOW_DIR ?= build/flow
PLATFORM_DIR ?= build/platform
PLACED_DIR ?= build/foggia_brg
FLOW_SDC ?= constraints/foggia_brg_func.sdc
DESIGN_TOP ?= foggia_brg
CORE_PERIOD_PS ?= 1111
PLACE_DENSITY ?= 0.60
# The outline derived at RTL freeze (see "RTL freeze" in the specification):
# 17,540 um2 of standard cells and 17,211 um2 of macros after placement, at 50%
# utilization and 1.4 times taller than wide, give a core of 222.8 um by
# 311.9 um and a die of 227.1 um by 316.2 um.
CORE_WIDTH ?= 222.8

# Timing-driven global placement did not finish a fifth of the design in
# 20 minutes at this size, so it stays off until the netlist shrinks.
PLACE_TIMING_DRIVEN ?= 0

FLOW_SETTINGS = FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  STAGE_DIR=$(FLOW_DIR) FLOW_SCRIPTS=flow FLOW_SDC=$(FLOW_SDC) DESIGN_TOP=$(DESIGN_TOP) \
  CORE_PERIOD_PS=$(CORE_PERIOD_PS) PLACE_DENSITY=$(PLACE_DENSITY) CORE_WIDTH=$(CORE_WIDTH) PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) TMPDIR=/tmp
STAMP = python3 scripts/stamp.py --value DESIGN_TOP=$(DESIGN_TOP)
OPENROAD_COMMON = flow/common.tcl $(PLATFORM_DIR)/platform.hash

# Runs one OpenROAD stage with its log and its time in seconds.
define openroad_stage
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	$(FLOW_SETTINGS) openroad -no_init -exit flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1; \
	status=$$?; echo $$(( $$(date +%s) - start )) > $(FLOW_DIR)/$(1).seconds; \
	if [ $$status -ne 0 ]; then tail -20 $(FLOW_DIR)/$(1).log; exit $$status; fi
endef

.PHONY: flow-platform flow-synth flow-floorplan flow-pdn flow-scan flow-global-place flow-place \
  flow-ci flow-checks flow-place-check FORCE

flow-platform: $(PLATFORM_DIR)/done
flow-synth: $(FLOW_DIR)/synth.v
flow-floorplan: $(FLOW_DIR)/floorplan.odb
flow-pdn: $(FLOW_DIR)/pdn.odb
flow-scan: $(FLOW_DIR)/scan.odb
flow-global-place: $(FLOW_DIR)/global_place.odb
flow-place: $(PLACED_DIR)/placed.odb

# technology
$(PLATFORM_DIR)/platform.hash: FORCE
	@$(STAMP) $@ scripts/make_platform.py scripts/check_platform.py \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

$(PLATFORM_DIR)/done: $(PLATFORM_DIR)/platform.hash
	python3 scripts/make_platform.py --out $(PLATFORM_DIR)
	python3 scripts/check_platform.py --platform $(PLATFORM_DIR)
	touch $@

# synthesis
$(FLOW_DIR)/synth.hash: FORCE $(PLATFORM_DIR)/done
	@$(STAMP) $@ --value CORE_PERIOD_PS=$(CORE_PERIOD_PS) --design $(FLOW_DESIGN) flow/synth.tcl flow/abc.script scripts/design_files.py \
	  $(PLATFORM_DIR)/platform.hash

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.hash
	@echo "flow: synth"
	@start=$$(date +%s); \
	$(FLOW_SETTINGS) DESIGN_FILES="$$(python3 scripts/design_files.py $(FLOW_DESIGN))" \
	  yosys -c flow/synth.tcl > $(FLOW_DIR)/synth.log 2>&1; \
	status=$$?; echo $$(( $$(date +%s) - start )) > $(FLOW_DIR)/synth.seconds; \
	if [ $$status -ne 0 ]; then tail -20 $(FLOW_DIR)/synth.log; exit $$status; fi

# floorplan, grid and scan flops
$(FLOW_DIR)/floorplan.hash: FORCE $(FLOW_DIR)/synth.v
	@$(STAMP) $@ --value CORE_WIDTH=$(CORE_WIDTH) $(FLOW_DIR)/synth.v flow/floorplan.tcl $(OPENROAD_COMMON) $(FLOW_SDC)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.hash
	$(call openroad_stage,floorplan)

$(FLOW_DIR)/pdn.hash: FORCE $(FLOW_DIR)/floorplan.odb
	@$(STAMP) $@ $(FLOW_DIR)/floorplan.odb flow/pdn.tcl $(OPENROAD_COMMON)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.hash
	$(call openroad_stage,pdn)

$(FLOW_DIR)/scan.hash: FORCE $(FLOW_DIR)/pdn.odb
	@$(STAMP) $@ $(FLOW_DIR)/pdn.odb flow/scan.tcl $(OPENROAD_COMMON)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.hash
	$(call openroad_stage,scan)

# placement
$(FLOW_DIR)/global_place.hash: FORCE $(FLOW_DIR)/scan.odb
	@$(STAMP) $@ --value PLACE_DENSITY=$(PLACE_DENSITY) --value PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) $(FLOW_DIR)/scan.odb flow/global_place.tcl $(OPENROAD_COMMON) $(FLOW_SDC)

$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/global_place.hash
	$(call openroad_stage,global_place)

$(FLOW_DIR)/place.hash: FORCE $(FLOW_DIR)/global_place.odb
	@$(STAMP) $@ $(FLOW_DIR)/global_place.odb flow/place.tcl $(OPENROAD_COMMON) $(FLOW_SDC)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.hash
	$(call openroad_stage,place)

$(PLACED_DIR)/placed.odb: $(FLOW_DIR)/place.odb
	mkdir -p $(PLACED_DIR)
	cp $(FLOW_DIR)/place.odb $@
	cp $(FLOW_SDC) $(PLACED_DIR)/placed.sdc

# Checks after global placement, for CI. Both modes' constraints must match the
# design; shift mode leaves out endpoints behind clock gates (see check_stage.tcl).
# Global placement comes before the port and repair buffers, which add about
# two points of utilization (47.8% to 49.8% in run 024), so its band starts lower.
STAGE_CHECK = $(FLOW_SETTINGS) STAGE_DB=$(FLOW_DIR)/global_place.odb

flow-checks: $(FLOW_DIR)/global_place.odb
	$(STAGE_CHECK) CHECK_ENDPOINTS=1 openroad -no_init -exit scripts/check_stage.tcl > $(FLOW_DIR)/check_func.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/check_func.log; exit 1; }
	tail -1 $(FLOW_DIR)/check_func.log
	$(STAGE_CHECK) FLOW_SDC=constraints/foggia_brg_shift.sdc CHECK_ENDPOINTS=0 \
	  openroad -no_init -exit scripts/check_stage.tcl \
	  > $(FLOW_DIR)/check_shift.log 2>&1 || { tail -30 $(FLOW_DIR)/check_shift.log; exit 1; }
	tail -1 $(FLOW_DIR)/check_shift.log
	$(STAGE_CHECK) UTILISATION_BAND="46.5 51.5" openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/check_floorplan.log; exit 1; }
	tail -4 $(FLOW_DIR)/check_floorplan.log

# floorplan targets on the legalized database, cells in halos included
flow-place-check: $(PLACED_DIR)/placed.odb
	$(FLOW_SETTINGS) STAGE_DB=$(PLACED_DIR)/placed.odb CHECK_LEGAL_CELLS=1 openroad -no_init -exit \
	  scripts/check_floorplan.tcl > $(FLOW_DIR)/check_placed.log 2>&1 || { tail -30 $(FLOW_DIR)/check_placed.log; exit 1; }
	tail -4 $(FLOW_DIR)/check_placed.log

flow-ci: flow-checks

FORCE:
