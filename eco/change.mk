# Functional ECO of release 1.1, on copies of the frozen RTL and bench

ECO_CHANGE_ROOT := $(patsubst %/eco/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ECO_SOURCES := $(ECO_CHANGE_ROOT)/build/eco
ECO_PATCHES := $(sort $(wildcard $(ECO_CHANGE_ROOT)/eco/*.patch))
ECO_CONFIG := signoff/disparity_estimator_eco.toml
ECO_RTL_FILES := $(addprefix $(ECO_SOURCES)/,$(shell $(FLOW_PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/design.json))
ECO_RTL_VARIANT := eco_rtl
ECO_RTL_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/disparity_estimator/$(ECO_RTL_VARIANT)

.PHONY: eco-sources eco-bench eco-synth apb-cases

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

# The worked case of the change: a configuration handshake cut by an APB reset, then an APPLY or a
# pixel-side fetch at each APB edge after the release, on release 1.1's unit and on the changed one
apb-cases: eco-sources
	@mkdir -p $(ECO_SOURCES)/../scripts
	cd $(ECO_CHANGE_ROOT) && python3 -B scripts/apb_cases.py --short-reset --outside > build/scripts/apb_cases.txt
	@echo "apb-cases: tables in build/scripts/apb_cases.txt"
