# Hand-off views from the back end's final database, and a check of each

VIEWS_DIR ?= build/views
VIEWS_DB = $(BACKEND_DIR)/final.odb
VIEWS_THREADS ?= 3
VIEWS_CORNERS = slow fast
VIEWS_MODES = func shift
# Largest difference in port slack between the Liberty model and the flat block
VIEWS_TOLERANCE_PS ?= 5

VIEWS_SETTINGS = $(BACKEND_SETTINGS) FLOW_THREADS=$(VIEWS_THREADS) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB)
CHECK_VIEWS = FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(VIEWS_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SCRIPTS=flow \
  FLOW_SDC=$(FLOW_SDC) DESIGN_TOP=$(DESIGN_TOP) TMPDIR=/tmp
VIEW_FILES = $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP), .gds .lef .v \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner)_min.lib _$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))
VIEW_CHECKS = gds lef netlist $(foreach corner,$(VIEWS_CORNERS),spef-$(corner) liberty-$(corner)) \
  $(foreach mode,$(VIEWS_MODES),sdc-$(mode))

# The per-corner and per-mode checks are pattern rules, which make does not
# apply to phony targets.
.PHONY: views views-files views-check-gds views-check-lef views-check-netlist views-check-cases

# Runs flow/views.tcl for step $(1), logged under its name.
define views_session
	@echo "views: $(1)"
	@mkdir -p $(VIEWS_DIR)
	@start=$$(date +%s); \
	$(VIEWS_SETTINGS) VIEWS_STEP=$(1) openroad -no_init -exit flow/views.tcl > $(VIEWS_DIR)/$(1).log 2>&1; \
	status=$$?; echo $$(( $$(date +%s) - start )) > $(VIEWS_DIR)/$(1).seconds; \
	if [ $$status -ne 0 ]; then tail -20 $(VIEWS_DIR)/$(1).log; exit $$status; fi
endef

# Every check runs even after one has failed, and the target fails if any did.
views: views-files
	@failed=""; \
	for check in $(VIEW_CHECKS); do $(MAKE) --no-print-directory views-check-$$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "make views: failed:$$failed"; exit 1; fi; \
	echo "make views: every check passed"

views-files: $(VIEW_FILES)

$(VIEWS_DIR)/views.hash: FORCE $(BACKEND_DIR)/final.def
	@$(STAMP) $@ $(VIEWS_DB) flow/views.tcl flow/views_min_model.tcl $(OPENROAD_COMMON) $(FLOW_SDC) $(SHIFT_SDC)

$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(BACKEND_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v &: $(VIEWS_DIR)/views.hash
	$(call views_session,layout)

# timing models and parasitics, one corner a session
define views_corner
$(VIEWS_DIR)/$(DESIGN_TOP)_$(1).lib $(VIEWS_DIR)/$(DESIGN_TOP)_$(1)_min.lib $(VIEWS_DIR)/$(DESIGN_TOP)_$(1).spef &: $(VIEWS_DIR)/views.hash
	$$(call views_session,$(1))
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))

# hand-off constraints, one mode a session
$(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc: $(VIEWS_DIR)/views.hash $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).spef)
	$(call views_session,$*)

# Runs check $(1) with its log under build/views/checks, showing the verdict.
define views_check
	@mkdir -p $(VIEWS_DIR)/checks
	@$(2) > $(VIEWS_DIR)/checks/$(1).log 2>&1; status=$$?; \
	grep -E "(PASS|FAIL)" $(VIEWS_DIR)/checks/$(1).log | tail -1; \
	if [ $$status -ne 0 ]; then grep -v "^check.*: FAIL" $(VIEWS_DIR)/checks/$(1).log | grep -E "^check" | head -10; exit 1; fi
endef

views-check-gds:
	$(call views_check,gds,$(PYTHON_EXE) scripts/check_gds_layers.py $(VIEWS_DIR)/$(DESIGN_TOP).gds --technology $(KLAYOUT_TECH))

views-check-lef:
	$(call views_check,lef,python3 scripts/check_views_lef.py $(VIEWS_DIR)/$(DESIGN_TOP).lef --def $(BACKEND_DIR)/final.def \
	  --technology $(PLATFORM_DIR)/asap7_tech_7m.lef)

views-check-netlist:
	$(call views_check,netlist,$(CHECK_VIEWS) CHECK_NETLIST=$(VIEWS_DIR)/$(DESIGN_TOP).v \
	  openroad -no_init -exit scripts/check_views_netlist.tcl)

views-check-spef-%:
	$(call views_check,spef_$*,$(CHECK_VIEWS) CHECK_NETLIST=$(VIEWS_DIR)/$(DESIGN_TOP).v \
	  CHECK_SPEF=$(VIEWS_DIR)/$(DESIGN_TOP)_$*.spef CHECK_CORNER=$* openroad -no_init -exit scripts/check_views_spef.tcl)

views-check-sdc-%:
	$(call views_check,sdc_$*,$(CHECK_VIEWS) CHECK_NETLIST=$(VIEWS_DIR)/$(DESIGN_TOP).v \
	  CHECK_SPEF_SLOW=$(VIEWS_DIR)/$(DESIGN_TOP)_slow.spef CHECK_SPEF_FAST=$(VIEWS_DIR)/$(DESIGN_TOP)_fast.spef \
	  CHECK_SDC=$(VIEWS_DIR)/$(DESIGN_TOP)_$*.sdc CHECK_CLOCKS="core_clk fabric_clk" \
	  openroad -no_init -exit scripts/check_views_sdc.tcl)

# The flat block is timed first, and the model is then compared with it.
LIBERTY_CHECK = $(CHECK_VIEWS) CHECK_CORNER=$(1) CHECK_OUT=$(VIEWS_DIR)/checks CHECK_SDC=$(FLOW_SDC)

views-check-liberty-%:
	$(call views_check,liberty_block_$*,$(call LIBERTY_CHECK,$*) CHECK_STEP=block CHECK_NETLIST=$(VIEWS_DIR)/$(DESIGN_TOP).v \
	  CHECK_SPEF=$(VIEWS_DIR)/$(DESIGN_TOP)_$*.spef openroad -no_init -exit scripts/check_views_liberty.tcl)
	$(call views_check,liberty_$*,$(call LIBERTY_CHECK,$*) CHECK_STEP=model CHECK_LIBERTY=$(VIEWS_DIR)/$(DESIGN_TOP)_$*.lib \
	  CHECK_LEF=$(VIEWS_DIR)/$(DESIGN_TOP).lef CHECK_TOLERANCE=$(VIEWS_TOLERANCE_PS) \
	  openroad -no_init -exit scripts/check_views_liberty.tcl)

# Bad inputs: each view check must fail on its own case, for the reason given.
VIEWS_CASES_DIR ?= build/cases/views
CASES = tests/cases

# Runs $(1), logging to $(2), and succeeds only if it fails with a line matching $(3).
define views_expect_failure
	@if $(1) > $(2) 2>&1; then echo "views-check-cases: $(2) passed a bad input"; exit 1; fi; \
	if ! grep -q -E '$(3)' $(2); then echo "views-check-cases: $(2) failed, but not on '$(3)'"; tail -5 $(2); exit 1; fi; \
	echo "views-check-cases: failed as expected, $$(grep -m1 -E '$(3)' $(2))"
endef

views-check-cases: $(PLATFORM_DIR)/done
	mkdir -p $(VIEWS_CASES_DIR)
	$(PYTHON_EXE) $(CASES)/gds_layers.py $(VIEWS_CASES_DIR)
	$(call views_expect_failure,$(PYTHON_EXE) scripts/check_gds_layers.py $(VIEWS_CASES_DIR)/gds_shape_on_m8.gds \
	  --technology $(KLAYOUT_TECH),$(VIEWS_CASES_DIR)/gds.log,geometry above M7)
	$(call views_expect_failure,python3 scripts/check_views_lef.py $(CASES)/views_lef_obstruction_m8.lef \
	  --def $(CASES)/views_lef_block.def --technology $(PLATFORM_DIR)/asap7_tech_7m.lef,$(VIEWS_CASES_DIR)/lef_m8.log,shapes on M8)
	$(call views_expect_failure,python3 scripts/check_views_lef.py $(CASES)/views_lef_port_faults.lef \
	  --def $(CASES)/views_lef_block.def --technology $(PLATFORM_DIR)/asap7_tech_7m.lef,$(VIEWS_CASES_DIR)/lef_ports.log,appears 2 times)
	$(call views_expect_failure,python3 scripts/check_views_lef.py $(CASES)/views_lef_port_faults.lef \
	  --def $(CASES)/views_lef_block.def --technology $(PLATFORM_DIR)/asap7_tech_7m.lef,$(VIEWS_CASES_DIR)/lef_ports.log,mem0_req_valid: abstract)
	$(call views_expect_failure,python3 scripts/check_views_lef.py $(CASES)/views_lef_outline.lef \
	  --def $(CASES)/views_lef_block.def --technology $(PLATFORM_DIR)/asap7_tech_7m.lef,$(VIEWS_CASES_DIR)/lef_outline.log,differs from the DEF die)
	$(call views_expect_failure,$(CHECK_VIEWS) CHECK_NETLIST=$(CASES)/views_netlist_fill_tap.v \
	  openroad -no_init -exit scripts/check_views_netlist.tcl,$(VIEWS_CASES_DIR)/netlist_fill.log,a fill or tap cell)
	$(call views_expect_failure,$(CHECK_VIEWS) CHECK_NETLIST=$(CASES)/views_netlist_unknown_cell.v \
	  openroad -no_init -exit scripts/check_views_netlist.tcl,$(VIEWS_CASES_DIR)/netlist_unknown.log,check_views_netlist: .*BUFx2_ASAP7_75t_Q not found)
	$(call views_expect_failure,$(CHECK_VIEWS) CHECK_NETLIST=$(CASES)/views_block.v CHECK_SPEF=$(CASES)/views_spef_faults.spef \
	  CHECK_CORNER=slow openroad -no_init -exit scripts/check_views_spef.tcl,$(VIEWS_CASES_DIR)/spef.log,more than one record)
	$(call views_expect_failure,$(CHECK_VIEWS) CHECK_NETLIST=$(CASES)/views_block.v CHECK_SPEF=$(CASES)/views_spef_faults.spef \
	  CHECK_CORNER=slow openroad -no_init -exit scripts/check_views_spef.tcl,$(VIEWS_CASES_DIR)/spef.log,held_reg/QN)
	$(call views_expect_failure,$(CHECK_VIEWS) CHECK_NETLIST=$(CASES)/views_block.v CHECK_SPEF_SLOW=$(CASES)/views_block.spef \
	  CHECK_SPEF_FAST=$(CASES)/views_block.spef CHECK_SDC=$(CASES)/views_sdc_unmatched.sdc CHECK_CLOCKS=core_clk \
	  openroad -no_init -exit scripts/check_views_sdc.tcl,$(VIEWS_CASES_DIR)/sdc.log,check_views_sdc: .*mem0_req_ready. not found)
	$(CHECK_VIEWS) CHECK_STEP=block CHECK_CORNER=slow CHECK_OUT=$(VIEWS_CASES_DIR) CHECK_SDC=$(CASES)/views_block.sdc \
	  CHECK_NETLIST=$(CASES)/views_block.v CHECK_SPEF=$(CASES)/views_block.spef \
	  openroad -no_init -exit scripts/check_views_liberty.tcl > $(VIEWS_CASES_DIR)/liberty_block.log 2>&1
	$(call views_expect_failure,$(CHECK_VIEWS) CHECK_STEP=model CHECK_CORNER=slow CHECK_OUT=$(VIEWS_CASES_DIR) \
	  CHECK_SDC=$(CASES)/views_block.sdc CHECK_LIBERTY=$(CASES)/views_liberty_setup_shifted.lib \
	  CHECK_LEF=$(CASES)/views_liberty_block.lef CHECK_TOLERANCE=$(VIEWS_TOLERANCE_PS) \
	  openroad -no_init -exit scripts/check_views_liberty.tcl,$(VIEWS_CASES_DIR)/liberty.log,setup at cxl0_req_valid)
