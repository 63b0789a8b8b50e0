# Foggia-BRG build: function checks, protocol models, implementation flow, sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := ci

SIGNOFF_CONFIG := signoff/foggia_brg.toml
SIGNOFF_JOBS ?= 8
export TMPDIR := /tmp

include flow/flow.mk
include flow/backend.mk
include flow/scan_sim.mk
include flow/views.mk

.PHONY: ci function early xcheck model signoff clean

# landing checks
ci: function flow-ci early xcheck

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/ci/function

early: $(FLOW_DIR)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/global_place.odb -j $(SIGNOFF_JOBS) --out build/ci/early

xcheck:
	FLOW_HOME=$(FLOW_HOME) tb/xcheck/run.sh

# outside CI
model:
	model/murphi/run.sh build/model

# Idle DRS cycles of the sustained read run by reason. The shifted window of
# the case must make the script fail, since its count no longer gives the
# bench's figure.
.PHONY: read-counts read-counts-case
read-counts:
	READ_COUNTS_OUT=build/read_counts tb/run_read_counts.sh

read-counts-case:
	@if READ_COUNTS_OUT=build/read_counts_case tb/run_read_counts.sh $$(cat tests/cases/read_counts_shifted_window.args) \
	  > build/read_counts_case.log 2>&1; then echo "read-counts-case: the shifted window passed"; exit 1; \
	else echo "read-counts-case: failed as expected, $$(grep -m1 FAIL build/read_counts_case.log)"; fi

# Every level from a clean checkout to GDS, then the hand-off views, the
# project's own checks and the sign-off run. The sign-off run goes alongside the
# own checks, since it reads only the back end's files. Every check runs even
# after one has failed, and the target fails if any did. SIGNOFF_ARGS=--record
# renews runs/signoff.csv.
OWN_CHECKS := backend-clock-check backend-final-clock-check backend-gds-check backend-layout-check scan-sim xcheck views

signoff: flow-place backend-finish
	mkdir -p build
	failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff.log 2>&1 & run=$$!; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	wait $$run || failed="$$failed signoff"; \
	tail -40 build/signoff.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

clean:
	rm -rf build/flow build/backend build/ci build/signoff
