# Timing ECO of the routed block, written as the variant eco beside base

ECO_VARIANT := eco
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/disparity_estimator/$(ECO_VARIANT)
ECO_INPUTS := $(FLOW_ROOT)/flow/eco.mk $(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/eco_setup.tcl $(FLOW_ROOT)/flow/eco_balance.tcl \
  $(FLOW_ROOT)/flow/eco_extract.tcl $(FLOW_ROOT)/flow/eco_timing.tcl $(FLOW_ROOT)/flow/sram_diodes.tcl \
  $(FLOW_ROOT)/flow/clock_report.tcl $(FLOW_ROOT)/flow/clock_arrival.tcl \
  $(wildcard $(FLOW_ROOT)/flow/*.sdc)
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) ECO_SOURCE=$(FLOW_RESULTS) ECO_ROUNDS=5 ECO_SETUP_TARGET=0.22 \
  ECO_BALANCE_BUFFER=sg13g2_buf_4 ECO_CLOCK_SPREAD=0.30 \
  ECO_HOLD_TARGET=0.05 ECO_HOLD_SETUP_ROOM=1.0 ECO_HOLD_CELL=sg13g2_dlygate4sd3_1 \
  ECO_SDC=$(FLOW_ROOT)/flow/disparity_estimator_func.sdc

.PHONY: eco

# Repair rounds on base's 6_final.odb, then the flow's final report and GDS, and the timing of both modes
eco: final
	@hash=$$($(call stage_hash,$(FLOW_STAMPS)/final,$(ECO_INPUTS))); \
	if $(call up_to_date,$(FLOW_STAMPS)/eco,$$hash,$(ECO_RESULTS)/6_final.gds); then \
	  echo "eco: up to date"; \
	else \
	  rm -f $(FLOW_STAMPS)/eco $(ECO_RESULTS)/6_*; \
	  $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco && \
	  $(ECO_ORFS) do-6_report do-gds && \
	  cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && \
	  $(foreach mode,func shift,$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_timing.tcl ECO_MODE=$(mode) \
	    RUN_LOG_NAME_STEM=eco_timing_$(mode) &&) \
	  echo $$hash > $(FLOW_STAMPS)/eco; \
	fi
