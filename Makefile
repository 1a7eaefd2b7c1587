# Disparity estimator: model, bench, flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/disparity_estimator.toml
JOBS ?= 6

include flow/flow.mk
include flow/eco.mk
include scripts/scripts.mk

.PHONY: all ci cases model-test bench mutants early check-floorplan

all: ci

# Model and vectors
cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/make_cases.py --check

# Function checks of signoff on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function -j $(JOBS)

# Constraints and taps on the placed database
early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff_early -j $(JOBS)

check-floorplan: flow-check

# Continuous integration: function, flow through global placement, early sign-off, floorplan targets
ci: model-test bench place early check-floorplan
