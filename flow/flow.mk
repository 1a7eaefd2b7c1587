# Physical flow of disparity_estimator on OpenROAD-flow-scripts: CI stages through global placement,
# then placement repair, clock tree, global and detailed route, and the final database and GDS

FLOW_ROOT := $(patsubst %/flow/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(FLOW_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/disparity_estimator/base
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/disparity_estimator/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/disparity_estimator/base
FLOW_STAMPS := $(FLOW_WORK)/stamps
FLOW_PYTHON ?= python3
FLOW_OPENROAD ?= openroad

# RTL from design.json, or the stand-in netlist while the RTL is missing (FLOW_SOURCE=stub)
FLOW_SOURCE ?= rtl
ifeq ($(FLOW_SOURCE),stub)
  FLOW_VERILOG_FILES := $(FLOW_ROOT)/build/flow_stub/disparity_estimator_stub.sv
else
  FLOW_VERILOG_FILES := $(addprefix $(FLOW_ROOT)/,$(shell $(FLOW_PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/design.json))
endif

SRAM_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
PYTHON_EXE ?= python3

export OMP_NUM_THREADS := 8
ORFS = cd $(FLOW_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VERILOG_FILES="$(FLOW_VERILOG_FILES)"

# Inputs of each stage, hashed by content
SYNTH_INPUTS := $(FLOW_VERILOG_FILES) $(FLOW_ROOT)/flow/config.mk $(wildcard $(FLOW_ROOT)/flow/*.sdc)
GEOMETRY_INPUTS := $(FLOW_ROOT)/flow/floorplan.py $(FLOW_ROOT)/flow/disparity_estimator.pins
FLOORPLAN_INPUTS := $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/make_tracks.tcl \
  $(FLOW_ROOT)/flow/fastroute.tcl $(FLOW_ROOT)/flow/floorplan_post.tcl $(FLOW_ROOT)/flow/scan_replace.tcl \
  $(FLOW_ROOT)/flow/place_pins.tcl $(FLOW_ROOT)/flow/place_macros.tcl $(FLOW_ROOT)/flow/cut_rows.tcl \
  $(FLOW_ROOT)/flow/pdn.tcl $(FLOW_ROOT)/flow/check_supply.tcl $(FLOW_ROOT)/flow/floorplan_sdc.tcl
PLACE_INPUTS := $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/place_post.tcl $(FLOW_ROOT)/flow/scan_stitch.tcl \
  $(FLOW_ROOT)/flow/spare_cells.tcl $(FLOW_ROOT)/flow/tie_share.tcl $(FLOW_ROOT)/flow/check_supply.tcl \
  $(FLOW_ROOT)/flow/check_constraints.tcl
PLACE_REPAIR_INPUTS := $(FLOW_ROOT)/flow/backend.mk $(FLOW_ROOT)/flow/place_repair_pre.tcl \
  $(FLOW_ROOT)/flow/sram_latency.tcl $(FLOW_ROOT)/flow/layer_rc.tcl
CTS_INPUTS := $(FLOW_ROOT)/flow/backend.mk $(FLOW_ROOT)/flow/cts_pre.tcl $(FLOW_ROOT)/flow/cts_post.tcl \
  $(FLOW_ROOT)/flow/clock_sizing.tcl $(FLOW_ROOT)/flow/clock_balance.tcl \
  $(FLOW_ROOT)/flow/sram_clock.tcl $(FLOW_ROOT)/flow/clock_arrival.tcl
GRT_INPUTS := $(FLOW_ROOT)/flow/backend.mk $(FLOW_ROOT)/flow/grt_pre.tcl $(FLOW_ROOT)/flow/grt_post.tcl \
  $(FLOW_ROOT)/flow/sram_diodes.tcl
ROUTE_INPUTS := $(FLOW_ROOT)/flow/backend.mk
FINAL_INPUTS := $(FLOW_ROOT)/flow/backend.mk $(FLOW_ROOT)/flow/power_sources.py $(FLOW_ROOT)/flow/final_supply.tcl
LATER_STAMPS = $(addprefix $(FLOW_STAMPS)/,place_repair cts grt route final)

# Each mode's SDC on the placed database: unmatched names and unconstrained endpoints stop the flow
CHECK_MODE_RUN = $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/check_constraints.tcl

# stage_hash PREVIOUS_STAMP FILES: one hash of the previous stage's stamp and these files' contents
stage_hash = { echo $(FLOW_SOURCE); cat $(1) 2>/dev/null; sha256sum $(2) | sed 's| $(FLOW_ROOT)/| |'; } | sha256sum | cut -d' ' -f1

# up_to_date STAMP HASH RESULT: true when the stamp holds the hash and the result exists
up_to_date = [ -f $(1) ] && [ "$$(cat $(1))" = "$(2)" ] && [ -f $(3) ]

.PHONY: synth floorplan place flow-geometry flow-picture flow-check flow-test
.PHONY: place-repair cts grt route final backend signoff signoff-run flow-layer-rc
.PHONY: floorplan-too-small flow-check-broken flow-sdc-broken flow-macro-broken flow-supply-broken flow-diodes-broken

synth:
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$($(call stage_hash,/dev/null,$(SYNTH_INPUTS))); \
	if $(call up_to_date,$(FLOW_STAMPS)/synth,$$hash,$(FLOW_RESULTS)/1_synth.odb); then \
	  echo "synth: up to date"; \
	else \
	  rm -f $(FLOW_STAMPS)/*; \
	  $(ORFS) clean_synth && mkdir -p $(FLOW_RESULTS) && echo 6734 > $(FLOW_RESULTS)/clock_period.txt && \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	  $(FLOW_OPENROAD) -no_init -exit -python $(FLOW_ROOT)/flow/synth_report.py $(FLOW_RESULTS)/1_synth.odb \
	    | sed -n '/^group/,$$p' > $(FLOW_REPORTS)/synth_cells.rpt && cat $(FLOW_REPORTS)/synth_cells.rpt && \
	  echo $$hash > $(FLOW_STAMPS)/synth; \
	fi

flow-geometry: synth
	@hash=$$($(call stage_hash,$(FLOW_STAMPS)/synth,$(GEOMETRY_INPUTS))); \
	if $(call up_to_date,$(FLOW_STAMPS)/geometry,$$hash,$(FLOW_WORK)/geometry/geometry.mk); then \
	  echo "geometry: up to date"; \
	else \
	  rm -f $(FLOW_STAMPS)/geometry $(FLOW_STAMPS)/floorplan $(FLOW_STAMPS)/place $(LATER_STAMPS); \
	  $(FLOW_OPENROAD) -no_init -exit -python $(FLOW_ROOT)/flow/floorplan.py \
	    --odb $(FLOW_RESULTS)/1_synth.odb --pins $(FLOW_ROOT)/flow/disparity_estimator.pins \
	    --out $(FLOW_WORK)/geometry && \
	  echo $$hash > $(FLOW_STAMPS)/geometry; \
	fi

floorplan: flow-geometry
	@hash=$$($(call stage_hash,$(FLOW_STAMPS)/geometry,$(FLOORPLAN_INPUTS))); \
	if $(call up_to_date,$(FLOW_STAMPS)/floorplan,$$hash,$(FLOW_RESULTS)/2_floorplan.odb); then \
	  echo "floorplan: up to date"; \
	else \
	  rm -f $(FLOW_STAMPS)/floorplan $(FLOW_STAMPS)/place $(LATER_STAMPS); \
	  $(ORFS) clean_floorplan && $(ORFS) do-floorplan && \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/floorplan_sdc.tcl RUN_LOG_NAME_STEM=2_5_floorplan_sdc && \
	  echo $$hash > $(FLOW_STAMPS)/floorplan; \
	fi

place: floorplan
	@hash=$$($(call stage_hash,$(FLOW_STAMPS)/floorplan,$(PLACE_INPUTS))); \
	if $(call up_to_date,$(FLOW_STAMPS)/place,$$hash,$(FLOW_RESULTS)/3_3_place_gp.odb); then \
	  echo "place: up to date"; \
	else \
	  rm -f $(FLOW_STAMPS)/place $(LATER_STAMPS); \
	  $(ORFS) clean_place && $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  $(CHECK_MODE_RUN) CHECK_MODE=func RUN_LOG_NAME_STEM=check_func && \
	  $(CHECK_MODE_RUN) CHECK_MODE=shift RUN_LOG_NAME_STEM=check_shift && \
	  echo $$hash > $(FLOW_STAMPS)/place; \
	fi

# Timing of one stage's database in one mode, through the flow's environment
STAGE_TIMING = $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/stage_timing.tcl
PLACE_MARKER = == After repair_timing_post_place (3_6)

# stage_timings DB NAME CLOCKS PARASITICS REPORT_STEM MARKER: the stage's report in func and in shift
stage_timings = $(foreach mode,func shift,$(STAGE_TIMING) STAGE_DB=$(1) STAGE_NAME=$(2) STAGE_MODE=$(mode) \
  STAGE_CLOCKS=$(3) STAGE_PARASITICS=$(4) STAGE_REPORT=$(FLOW_REPORTS)/$(5)_$(mode)$(if $(6),_slow).rpt \
  $(if $(6),STAGE_MARKER='$(6)') RUN_LOG_NAME_STEM=timing_$(2)_$(mode) &&) true

# Placement repair: resizing, detailed placement and repair_timing_post_place, whose result the tree starts from
place-repair: place
	@hash=$$($(call stage_hash,$(FLOW_STAMPS)/place,$(PLACE_REPAIR_INPUTS))); \
	if $(call up_to_date,$(FLOW_STAMPS)/place_repair,$$hash,$(FLOW_RESULTS)/3_place.odb); then \
	  echo "place-repair: up to date"; \
	else \
	  rm -f $(LATER_STAMPS) $(FLOW_RESULTS)/3_4_place_resized.odb $(FLOW_RESULTS)/3_5_place_dp.odb \
	    $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc; \
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing && \
	  cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb && \
	  $(call stage_timings,3_6_place_repair_timing.odb,3_6,ideal,placement,place_timing,$(PLACE_MARKER)) && \
	  echo $$hash > $(FLOW_STAMPS)/place_repair; \
	fi

# Clock trees of both clocks, SRAM clock taps, then setup and hold repair
cts: place-repair
	@hash=$$($(call stage_hash,$(FLOW_STAMPS)/place_repair,$(CTS_INPUTS))); \
	if $(call up_to_date,$(FLOW_STAMPS)/cts,$$hash,$(FLOW_RESULTS)/4_cts.odb); then \
	  echo "cts: up to date"; \
	else \
	  rm -f $(FLOW_STAMPS)/cts $(FLOW_STAMPS)/grt $(FLOW_STAMPS)/route $(FLOW_STAMPS)/final; \
	  $(ORFS) clean_cts && $(ORFS) do-cts && \
	  $(call stage_timings,4_cts.odb,4_cts,propagated,placement,cts_timing) && \
	  echo $$hash > $(FLOW_STAMPS)/cts; \
	fi

# Global route with repair and antenna diodes; it stops on any overflow
grt: cts
	@hash=$$($(call stage_hash,$(FLOW_STAMPS)/cts,$(GRT_INPUTS))); \
	if $(call up_to_date,$(FLOW_STAMPS)/grt,$$hash,$(FLOW_RESULTS)/5_1_grt.odb); then \
	  echo "grt: up to date"; \
	else \
	  rm -f $(FLOW_STAMPS)/grt $(FLOW_STAMPS)/route $(FLOW_STAMPS)/final; \
	  $(ORFS) clean_route && $(ORFS) do-5_1_grt && \
	  $(call stage_timings,5_1_grt.odb,5_1_grt,propagated,global_routing,grt_timing) && \
	  echo $$hash > $(FLOW_STAMPS)/grt; \
	fi

# Detailed route with antenna repair, then fill cells
route: grt
	@hash=$$($(call stage_hash,$(FLOW_STAMPS)/grt,$(ROUTE_INPUTS))); \
	if $(call up_to_date,$(FLOW_STAMPS)/route,$$hash,$(FLOW_RESULTS)/5_route.odb); then \
	  echo "route: up to date"; \
	else \
	  rm -f $(FLOW_STAMPS)/route $(FLOW_STAMPS)/final $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_3_fillcell.odb \
	    $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc; \
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  echo $$hash > $(FLOW_STAMPS)/route; \
	fi

# Final database, extraction, reports, GDS and the supply feed points of sign-off
POWER_SOURCES := $(FLOW_ROOT)/signoff/disparity_estimator.power.toml

final: route
	@hash=$$($(call stage_hash,$(FLOW_STAMPS)/route,$(FINAL_INPUTS))); \
	if $(call up_to_date,$(FLOW_STAMPS)/final,$$hash,$(FLOW_RESULTS)/6_final.gds); then \
	  echo "final: up to date"; \
	else \
	  rm -f $(FLOW_STAMPS)/final $(FLOW_RESULTS)/6_* $(FLOW_LOGS)/6_*; \
	  $(ORFS) do-finish && $(ORFS) do-gds && \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/final_supply.tcl RUN_LOG_NAME_STEM=final_supply && \
	  $(call stage_timings,6_final.odb,6_final,propagated,extracted,final_timing) && \
	  $(FLOW_OPENROAD) -no_init -exit -python $(FLOW_ROOT)/flow/power_sources.py $(FLOW_RESULTS)/6_final.odb \
	    $(POWER_SOURCES) && \
	  echo $$hash > $(FLOW_STAMPS)/final; \
	fi

backend: final

# Wire RC of the estimates, fitted again to the last extracted run at sign-off's slow corner
flow-layer-rc:
	$(FLOW_OPENROAD) -no_init -exit -python $(FLOW_ROOT)/flow/fit_layer_rc.py $(FLOW_RESULTS)/6_final.odb \
	  $(FLOW_RESULTS)/6_final.spef $(FLOW_ROOT)/flow/layer_rc.tcl 1.12

# Sign-off of the whole block, from a clean checkout through the ECO's GDS and the hand-off views,
# then the project's own checks on that layout (scripts/scripts.mk); every step runs, and the target
# fails if any fails. SIGNOFF_ARGS=--record renews runs/signoff.csv.
FLOW_SIGNOFF ?= signoff
SIGNOFF_ARGS ?=
SIGNOFF_CONFIG ?= signoff/disparity_estimator.toml
signoff-run:
	cd $(FLOW_ROOT) && $(FLOW_SIGNOFF) run $(SIGNOFF_CONFIG) --out build/signoff_full -j 8 $(SIGNOFF_ARGS)

signoff: eco
	@rc=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views || rc=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-check || rc=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) boundary-compare boundary-compare-bad || rc=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-run || rc=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-report power-report-bad || rc=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) final-scripts || rc=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) density || rc=1; \
	exit $$rc

# The floorplan and scan targets, and the placement picture
CHECK_FLOORPLAN = $(FLOW_OPENROAD) -no_init -exit -python $(FLOW_ROOT)/scripts/check_floorplan.py \
  --floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_RESULTS)/3_3_place_gp.odb \
  --geometry $(FLOW_WORK)/geometry/geometry.json --config $(FLOW_ROOT)/flow/config.mk

flow-check: place
	$(CHECK_FLOORPLAN)

flow-picture: place
	echo 'read_db $(FLOW_RESULTS)/3_3_place_gp.odb' > $(FLOW_WORK)/write_def.tcl
	echo 'write_def $(FLOW_RESULTS)/3_3_place_gp.def' >> $(FLOW_WORK)/write_def.tcl
	$(FLOW_OPENROAD) -no_init -exit $(FLOW_WORK)/write_def.tcl
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/placement_image.py $(FLOW_RESULTS)/3_3_place_gp.def $(FLOW_REPORTS)/place_gp.png \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

# Each of these feeds a deliberately broken input to one check and passes only if that check fails
FLOW_TESTS := $(FLOW_WORK)/tests
flow_expect_failure = if $(1) > $(2) 2>&1; then echo "$(3): the check passed a broken input"; exit 1; \
  elif grep -q "$(4)" $(2); then echo "$(3): fails as it should"; \
  else echo "$(3): failed without the expected message"; tail -5 $(2); exit 1; fi

floorplan-too-small:
	@mkdir -p $(FLOW_TESTS)
	@$(call flow_expect_failure,$(FLOW_PYTHON) $(FLOW_ROOT)/flow/floorplan.py --cell-area 100000 --lef $(SRAM_LEFS) \
	  --pins $(FLOW_ROOT)/flow/disparity_estimator.pins --out $(FLOW_TESTS)/too_small,$(FLOW_TESTS)/too_small.log,$@,do not fit)

flow-check-broken: place
	@mkdir -p $(FLOW_TESTS)
	@$(call flow_expect_failure,$(CHECK_FLOORPLAN) --setting MAX_ROUTING_LAYER=TopMetal1,$(FLOW_TESTS)/check_broken.log,$@,FAIL  signal routing layers)

flow-sdc-broken: place
	@mkdir -p $(FLOW_TESTS)
	@{ cat $(FLOW_ROOT)/flow/disparity_estimator_func.sdc; echo 'set_false_path -from [get_ports no_such_port]'; } \
	  > $(FLOW_TESTS)/unmatched.sdc
	@$(call flow_expect_failure,$(CHECK_MODE_RUN) CHECK_MODE=func CHECK_SDC=$(FLOW_TESTS)/unmatched.sdc RUN_LOG_NAME_STEM=test_unmatched,$(FLOW_TESTS)/unmatched.log,$@ unmatched,STA-366 port 'no_such_port' not found)
	@sed '/set_output_delay.*renderer_outputs/d' $(FLOW_ROOT)/flow/disparity_estimator_func.sdc > $(FLOW_TESTS)/unconstrained.sdc
	@$(call flow_expect_failure,$(CHECK_MODE_RUN) CHECK_MODE=func CHECK_SDC=$(FLOW_TESTS)/unconstrained.sdc RUN_LOG_NAME_STEM=test_unconstrained,$(FLOW_TESTS)/unconstrained.log,$@ unconstrained,unconstrained endpoints)

flow-macro-broken: place
	@mkdir -p $(FLOW_TESTS)/overlap
	@awk '$$1 == "T1" { $$4 = sprintf("%.3f", $$4 - 30) } { print }' $(FLOW_WORK)/geometry/geometry.tcl \
	  > $(FLOW_TESTS)/overlap/geometry.tcl
	@printf '%s\n' 'source $$::env(SCRIPTS_DIR)/util.tcl' 'read_db $$::env(RESULTS_DIR)/2_1_floorplan.odb' \
	  'source $$::env(FLOW_DIR)/place_macros.tcl' > $(FLOW_TESTS)/overlap/run.tcl
	@$(call flow_expect_failure,$(ORFS) run RUN_SCRIPT=$(FLOW_TESTS)/overlap/run.tcl GEOMETRY_DIR=$(FLOW_TESTS)/overlap RUN_LOG_NAME_STEM=test_overlap,$(FLOW_TESTS)/overlap.log,$@,lies within the halo)

flow-supply-broken: place
	@mkdir -p $(FLOW_TESTS)
	@printf '%s\n' 'source $$::env(SCRIPTS_DIR)/util.tcl' 'read_db $$::env(RESULTS_DIR)/2_floorplan.odb' \
	  'clear_global_connect' \
	  'foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] isBlock]} { [$$inst findITerm VDDARRAY!] disconnect; break } }' \
	  'source $$::env(FLOW_DIR)/check_supply.tcl' > $(FLOW_TESTS)/supply.tcl
	@$(call flow_expect_failure,$(ORFS) run RUN_SCRIPT=$(FLOW_TESTS)/supply.tcl RUN_LOG_NAME_STEM=test_supply,$(FLOW_TESTS)/supply.log,$@ open pin,supply pins are on no net)
	@sed '/SRAM grid/,$$d' $(FLOW_ROOT)/flow/pdn.tcl > $(FLOW_TESTS)/pdn_without_sram_grid.tcl
	@printf '%s\n' 'source $$::env(SCRIPTS_DIR)/util.tcl' 'read_db $$::env(RESULTS_DIR)/2_3_floorplan_tapcell.odb' \
	  'source $(FLOW_TESTS)/pdn_without_sram_grid.tcl' 'pdngen' 'source $$::env(FLOW_DIR)/check_supply.tcl' \
	  > $(FLOW_TESTS)/unreached.tcl
	@$(call flow_expect_failure,$(ORFS) run RUN_SCRIPT=$(FLOW_TESTS)/unreached.tcl RUN_LOG_NAME_STEM=test_unreached,$(FLOW_TESTS)/unreached.log,$@ unreached SRAM,Check connectivity failed)

flow-diodes-broken: grt
	@mkdir -p $(FLOW_TESTS)
	@printf '%s\n' 'source $$::env(SCRIPTS_DIR)/util.tcl' 'read_db $$::env(RESULTS_DIR)/5_1_grt.odb' \
	  'source $$::env(FLOW_DIR)/sram_diodes.tcl' 'set block [ord::get_db_block]' \
	  'odb::dbInst_destroy [$$block findInst sram_diode_1]' \
	  '::sram_diode_report $$block $(FLOW_TESTS)/sram_diodes.rpt' > $(FLOW_TESTS)/diodes.tcl
	@$(call flow_expect_failure,$(ORFS) run RUN_SCRIPT=$(FLOW_TESTS)/diodes.tcl RUN_LOG_NAME_STEM=test_diodes,$(FLOW_TESTS)/diodes.log,$@ lost diode,no diode within)

flow-test: floorplan-too-small flow-check-broken flow-sdc-broken flow-macro-broken flow-supply-broken
