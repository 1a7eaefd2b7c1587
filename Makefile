# Disparity estimator: model, bench, flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/disparity_estimator.toml
JOBS ?= 6

include flow/flow.mk
include flow/eco.mk
include scripts/scripts.mk
include scripts/cells.mk
include scripts/boundary.mk
include scripts/power.mk
include scripts/density.mk
include scripts/antenna.mk
include flow/views.mk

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

# Pictures of the final layout for runs/, reduced from the flow's final report images of the ECO variant
ECO_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/disparity_estimator/$(ECO_VARIANT)
IMAGEMAGICK ?= convert
.PHONY: runs-pictures
runs-pictures:
	$(IMAGEMAGICK) $(ECO_REPORTS)/final_all.webp.png -resize 1200x -colors 256 $(FLOW_ROOT)/runs/layout.png
	$(IMAGEMAGICK) $(ECO_REPORTS)/final_placement.webp.png -resize 1200x -colors 256 $(FLOW_ROOT)/runs/placement.png
	$(IMAGEMAGICK) $(ECO_REPORTS)/final_congestion.webp.png -resize 1200x -colors 256 $(FLOW_ROOT)/runs/congestion.png
