# Foggia-BRG build: function checks, protocol models, implementation flow, sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := ci

SIGNOFF_CONFIG := signoff/foggia_brg.toml
SIGNOFF_JOBS ?= 8
export TMPDIR := /tmp

include flow/flow.mk
include flow/backend.mk
include flow/scan_sim.mk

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

# Every level from a clean checkout to GDS, the sign-off run and the project's own
# checks. The scan simulation reads the final netlist.
signoff: flow-place backend
	$(MAKE) scan-sim
	$(MAKE) xcheck
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

clean:
	rm -rf build/flow build/backend build/ci build/signoff
