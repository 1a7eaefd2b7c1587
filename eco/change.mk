# Release 1.2's functional ECO on release 1.1's routed database (commit 80cb66e builds it)
#
# Kept as the record of that metal-level change and as the template of the next one. The Makefile no
# longer includes this file: the change is in rtl/ and tb/ since release 1.3, so the patches below no
# longer apply to them, and the edit's net names are those of release 1.1's netlist. A next ECO copies
# these targets, names its own base, patches and nets, and is included while it is the layout of
# record. The layout difference below (scripts/layout_diff.py, with its -bad twin) is part of it.

ECO_CHANGE_ROOT := $(patsubst %/eco/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ECO_SOURCES := $(ECO_CHANGE_ROOT)/build/eco
ECO_PATCHES := $(sort $(wildcard $(ECO_CHANGE_ROOT)/eco/*.patch))
ECO_CONFIG := eco/disparity_estimator_eco.toml
ECO_RTL_FILES := $(addprefix $(ECO_SOURCES)/,$(shell $(FLOW_PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/design.json))
ECO_RTL_VARIANT := eco_rtl
ECO_RTL_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/disparity_estimator/$(ECO_RTL_VARIANT)
FECO_EDIT_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/disparity_estimator/feco_edit
FECO_VARIANT := feco
FECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/disparity_estimator/$(FECO_VARIANT)

# The delivered layout is the ECO's: make signoff, views and the final scripts take it
SIGNOFF_CONFIG := $(ECO_CONFIG)
VIEWS_RESULTS := $(FECO_RESULTS)
FINAL_RESULTS := $(FECO_RESULTS)
DENSITY_GDS := $(FECO_RESULTS)/6_final.gds

.PHONY: eco-sources eco-bench eco-synth apb-cases feco-edit feco

signoff: feco

# The frozen RTL and bench, copied and patched; every patch must apply exactly
eco-sources:
	@rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb && mkdir -p $(ECO_SOURCES)
	@cp -r $(ECO_CHANGE_ROOT)/rtl $(ECO_CHANGE_ROOT)/tb $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
	  patch --no-backup-if-mismatch -F0 -s -p1 -d $(ECO_SOURCES) < $$patch || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco-sources: $(words $(ECO_PATCHES)) patches applied in $(ECO_SOURCES)"

# Function checks of signoff on the changed RTL
eco-bench: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_eco_function -j $(JOBS)

# The changed RTL's own synthesis, the reference of sign-off's equivalence and gate-level checks
ECO_ORFS_RTL = cd $(FLOW_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_RTL_VARIANT) \
  FLOW_VERILOG_FILES="$(ECO_RTL_FILES)"

eco-synth: eco-sources
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$($(call stage_hash,/dev/null,$(ECO_RTL_FILES) $(FLOW_ROOT)/flow/config.mk $(wildcard $(FLOW_ROOT)/flow/*.sdc))); \
	if $(call up_to_date,$(FLOW_STAMPS)/eco_synth,$$hash,$(ECO_RTL_RESULTS)/1_2_yosys.v); then \
	  echo "eco-synth: up to date"; \
	else \
	  rm -f $(FLOW_STAMPS)/eco_synth && rm -rf $(ECO_RTL_RESULTS) && mkdir -p $(ECO_RTL_RESULTS) && \
	  echo 6734 > $(ECO_RTL_RESULTS)/clock_period.txt && \
	  $(ECO_ORFS_RTL) do-yosys-canonicalize do-yosys && \
	  echo $$hash > $(FLOW_STAMPS)/eco_synth; \
	fi

# The netlist edit on the routed database, its placement and the route of the changed nets
FECO_INPUTS := $(ECO_CHANGE_ROOT)/eco/change.mk $(wildcard $(ECO_CHANGE_ROOT)/eco/feco*) $(ECO_PATCHES)
FECO_HOLD = $(FLOW_OPENROAD) -no_init -exit -python $(ECO_CHANGE_ROOT)/eco/feco_hold.py
FECO_ORFS = $(ORFS) FLOW_VARIANT=feco_edit FECO_SOURCE=$(ECO_RESULTS) \
  FECO_SETTLED_NET='u_apb/_0333_' FECO_LOADS='u_apb/_1019_/B u_apb/_1454_/A1' FECO_BESIDE_NET='u_apb/_0527_'

feco-edit: eco
	@hash=$$($(call stage_hash,$(FLOW_STAMPS)/eco,$(FECO_INPUTS))); \
	if $(call up_to_date,$(FLOW_STAMPS)/feco_edit,$$hash,$(FECO_EDIT_RESULTS)/6_final.odb); then \
	  echo "feco-edit: up to date"; \
	else \
	  rm -f $(FLOW_STAMPS)/feco_edit $(FLOW_STAMPS)/feco && rm -rf $(FECO_EDIT_RESULTS) && mkdir -p $(FECO_EDIT_RESULTS) && \
	  $(FECO_ORFS) run RUN_SCRIPT=$(ECO_CHANGE_ROOT)/eco/feco.tcl RUN_LOG_NAME_STEM=6_feco && \
	  $(FECO_HOLD) hold $(FECO_EDIT_RESULTS)/6_feco_placed.odb $(FECO_EDIT_RESULTS)/6_feco_held.odb \
	    $(FECO_EDIT_RESULTS)/6_feco_held.txt "$$(cat $(FECO_EDIT_RESULTS)/6_feco_nets.txt)" && \
	  $(FECO_ORFS) run RUN_SCRIPT=$(ECO_CHANGE_ROOT)/eco/feco_route.tcl RUN_LOG_NAME_STEM=6_feco_route && \
	  $(FECO_HOLD) release $(FECO_EDIT_RESULTS)/6_feco_routed.odb $(FECO_EDIT_RESULTS)/6_feco_released.odb \
	    $(FECO_EDIT_RESULTS)/6_feco_held.txt && \
	  $(FECO_ORFS) run RUN_SCRIPT=$(ECO_CHANGE_ROOT)/eco/feco_finish.tcl RUN_LOG_NAME_STEM=6_feco_finish && \
	  echo $$hash > $(FLOW_STAMPS)/feco_edit; \
	fi

# The timing ECO's extraction, repair rounds, fill, report, GDS and timing, on the edited database
FECO_ORFS_ECO = $(ORFS) FLOW_VARIANT=$(FECO_VARIANT) ECO_SOURCE=$(FECO_EDIT_RESULTS) ECO_ROUNDS=5 \
  ECO_BALANCE_BUFFER=sg13g2_buf_4 ECO_CLOCK_SPREAD=0.30 \
  ECO_SDC=$(FLOW_ROOT)/flow/disparity_estimator_func.sdc

feco: feco-edit eco-synth
	@hash=$$($(call stage_hash,$(FLOW_STAMPS)/feco_edit,$(ECO_INPUTS))); \
	if $(call up_to_date,$(FLOW_STAMPS)/feco,$$hash,$(FECO_RESULTS)/6_final.gds); then \
	  echo "feco: up to date"; \
	else \
	  rm -f $(FLOW_STAMPS)/feco $(FECO_RESULTS)/6_*; \
	  $(FECO_ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco && \
	  $(FECO_ORFS_ECO) do-6_report do-gds && \
	  cp $(FECO_RESULTS)/6_1_fill.sdc $(FECO_RESULTS)/6_final.sdc && \
	  $(foreach mode,func shift,$(FECO_ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_timing.tcl ECO_MODE=$(mode) \
	    RUN_LOG_NAME_STEM=eco_timing_$(mode) &&) \
	  echo $$hash > $(FLOW_STAMPS)/feco; \
	fi

# Final DEF of the ECO against the base DEF (in release 1.2, part of make final-scripts), each change held to the ECO's declared list
LAYOUT_DIFF_BASE ?= $(SCRIPTS_ROOT)/build/flow/results/ihp-sg13g2/disparity_estimator/eco/6_final.def
LAYOUT_DIFF_FINAL ?= $(FINAL_RESULTS)/6_final.def
LAYOUT_DIFF_DECLARED ?= $(SCRIPTS_ROOT)/eco/layout_changes.txt

LAYOUT_DIFF_RUN = cd $(SCRIPTS_ROOT) && $(SCRIPTS_PYTHON) scripts/layout_diff.py --base $(LAYOUT_DIFF_BASE) \
  --declared $(LAYOUT_DIFF_DECLARED)

.PHONY: layout-diff layout-diff-bad

layout-diff:
	$(LAYOUT_DIFF_RUN) --final $(LAYOUT_DIFF_FINAL) --report $(SCRIPTS_BUILD)/layout_diff.txt

# u_decision/_0575_ moved by one site in a copy of the final DEF
layout-diff-bad:
	mkdir -p $(SCRIPTS_BUILD)
	awk '$$1 == "-" && $$2 == "u_decision/_0575_" { $$7 += 480; found = 1 } { print } END { exit !found }' \
	  $(LAYOUT_DIFF_FINAL) > $(SCRIPTS_BUILD)/layout_diff_bad.def
	@$(call expect_failure,$(LAYOUT_DIFF_RUN) --final $(SCRIPTS_BUILD)/layout_diff_bad.def \
	  --report $(SCRIPTS_BUILD)/layout_diff_bad.txt,$(SCRIPTS_BUILD)/layout_diff_bad.txt,UNDECLARED moved u_decision/_0575_)
