# Project checks that signoff does not run, each with a demonstration on a bad input

SCRIPTS_ROOT := $(patsubst %/scripts/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
SCRIPTS_BUILD := $(SCRIPTS_ROOT)/build/scripts
SCRIPTS_PYTHON ?= python3 -B
SCRIPTS_FLOW_RESULTS := $(SCRIPTS_ROOT)/build/flow/results/ihp-sg13g2/disparity_estimator/base
SCRIPTS_FLOW_REPORTS := $(SCRIPTS_ROOT)/build/flow/reports/ihp-sg13g2/disparity_estimator/base

# Gate-level netlist of loop and xcheck; the final one by NETLIST=...
NETLIST ?= $(SCRIPTS_FLOW_RESULTS)/1_2_yosys.v

# Netlist with chains: written from SCAN_DB unless SCAN_NETLIST names one
SCAN_DB ?= $(SCRIPTS_FLOW_RESULTS)/3_3_place_gp.odb
SCAN_NETLIST ?=
SCAN_CHAINS ?= $(SCRIPTS_FLOW_RESULTS)/scan_chains.txt
SCAN_CHAINS_REPORT ?= $(SCRIPTS_FLOW_REPORTS)/scan_chains.rpt

LOOP_LIMIT ?= 10

# Final layout of utilization, clock-skew and clock-rule; an earlier stage by LAYOUT_DB=... and LAYOUT_DEF=...
LAYOUT_DB ?= $(SCRIPTS_FLOW_RESULTS)/6_final.odb
LAYOUT_DEF ?= $(SCRIPTS_FLOW_RESULTS)/6_final.def

# Delay on the kit's flop outputs in Icarus, for a netlist whose clock tree races there
XCHECK_Q_DELAY_PS ?= 0

# expect_failure COMMAND REPORT TEXT: passes only when the check fails and its report holds TEXT
expect_failure = if $(1); then echo "$@: the check passed on a bad input"; exit 1; \
  elif grep -q -- '$(3)' $(2); then echo "$@: the check failed on the bad input, as it should"; \
  else echo "$@: the check failed for another reason, see $(2)"; exit 1; fi

LOOP_RUN = cd $(SCRIPTS_ROOT) && $(SCRIPTS_PYTHON) scripts/loop.py --netlist $(NETLIST) --build $(SCRIPTS_BUILD)/loop
SCAN_RUN = cd $(SCRIPTS_ROOT) && $(SCRIPTS_PYTHON) scripts/scan_sim.py \
  $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST),--database $(SCAN_DB)) \
  --chains $(SCAN_CHAINS) --summary $(SCAN_CHAINS_REPORT)
XCHECK_RUN = cd $(SCRIPTS_ROOT) && $(SCRIPTS_PYTHON) scripts/xcheck.py --netlist $(NETLIST) \
  --q-delay-ps $(XCHECK_Q_DELAY_PS)
OFFSETS_RUN = cd $(SCRIPTS_ROOT) && $(SCRIPTS_PYTHON) scripts/offsets.py
UTILIZATION_RUN = cd $(SCRIPTS_ROOT) && $(SCRIPTS_PYTHON) scripts/utilization.py --database $(LAYOUT_DB) \
  --netlist $(SCRIPTS_FLOW_RESULTS)/1_2_yosys.v --build $(SCRIPTS_BUILD)/utilization
CLOCK_SKEW_RUN = cd $(SCRIPTS_ROOT) && $(SCRIPTS_PYTHON) scripts/clock_skew.py --database $(LAYOUT_DB)
CLOCK_RULE_RUN = cd $(SCRIPTS_ROOT) && $(SCRIPTS_PYTHON) scripts/clock_rule.py --def $(LAYOUT_DEF) \
  --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

PHONY_FINAL := final-netlist final-scripts
.PHONY: $(PHONY_FINAL) loop loop-bad scan-sim scan-sim-bad xcheck xcheck-bad offsets offsets-bad utilization utilization-bad \
  clock-skew clock-skew-bad clock-rule clock-rule-bad scripts-checks scripts-bad

loop:
	$(LOOP_RUN) --limit $(LOOP_LIMIT) --report $(SCRIPTS_BUILD)/loop.txt

# The measured loop of 7 cycles against a limit of 6
loop-bad:
	@$(call expect_failure,$(LOOP_RUN) --limit 6 --report $(SCRIPTS_BUILD)/loop_bad.txt,\
	  $(SCRIPTS_BUILD)/loop_bad.txt,over the limit of 6)

scan-sim:
	$(SCAN_RUN) --build $(SCRIPTS_BUILD)/scan --report $(SCRIPTS_BUILD)/scan_sim.txt

# Chain 3 cut in the middle
scan-sim-bad:
	@$(call expect_failure,$(SCAN_RUN) --broken-chain 3 --build $(SCRIPTS_BUILD)/scan_bad \
	  --report $(SCRIPTS_BUILD)/scan_sim_bad.txt,$(SCRIPTS_BUILD)/scan_sim_bad.txt,chain 3 (flush))

xcheck:
	$(XCHECK_RUN) --build $(SCRIPTS_BUILD)/xcheck --report $(SCRIPTS_BUILD)/xcheck.txt

# The flop behind irq keeps its unknown start value
xcheck-bad:
	@$(call expect_failure,$(XCHECK_RUN) --hold-unknown irq --build $(SCRIPTS_BUILD)/xcheck_bad \
	  --report $(SCRIPTS_BUILD)/xcheck_bad.txt,$(SCRIPTS_BUILD)/xcheck_bad.txt,in irq pslverr pready 1)

offsets:
	$(OFFSETS_RUN) --offsets 1 2 --build $(SCRIPTS_BUILD)/offsets --report $(SCRIPTS_BUILD)/offsets.txt

# OFFSETS 1 with offset code 10 read as +1
offsets-bad:
	@$(call expect_failure,$(OFFSETS_RUN) --offsets 1 --code10-as-plus1 --build $(SCRIPTS_BUILD)/offsets_bad \
	  --cases-root $(SCRIPTS_BUILD)/offsets_bad --report $(SCRIPTS_BUILD)/offsets_bad.txt,\
	  $(SCRIPTS_BUILD)/offsets_bad.txt,OFFSETS 1 test=turns)

utilization:
	$(UTILIZATION_RUN) --report $(SCRIPTS_BUILD)/utilization.txt

# The outline held to 30% in place of 46%
utilization-bad:
	@$(call expect_failure,$(UTILIZATION_RUN) --target 30 --report $(SCRIPTS_BUILD)/utilization_bad.txt,\
	  $(SCRIPTS_BUILD)/utilization_bad.txt,is outside 30% +- 1)

clock-skew:
	$(CLOCK_SKEW_RUN) --build $(SCRIPTS_BUILD)/clock_skew --report $(SCRIPTS_BUILD)/clock_skew.txt

# Every SRAM clock pin moved from its tap onto the clock port's net
clock-skew-bad:
	@$(call expect_failure,$(CLOCK_SKEW_RUN) --sram-clock-at-root --build $(SCRIPTS_BUILD)/clock_skew_bad \
	  --report $(SCRIPTS_BUILD)/clock_skew_bad.txt,$(SCRIPTS_BUILD)/clock_skew_bad.txt,u_sram/u_macro/A_CLK [0-9.]* ns ahead at slow)

clock-rule:
	$(CLOCK_RULE_RUN) --report $(SCRIPTS_BUILD)/clock_rule.txt

# The routes held to 0.50 um from the trunk nets, where the rule asks 0.42
clock-rule-bad:
	@$(call expect_failure,$(CLOCK_RULE_RUN) --spacing 0.5 --report $(SCRIPTS_BUILD)/clock_rule_bad.txt,\
	  $(SCRIPTS_BUILD)/clock_rule_bad.txt,closer than its spacing to another net)

# The final layout: the ECO's database and the netlist written from it (fill and tap cells included)
FINAL_RESULTS ?= $(SCRIPTS_ROOT)/build/flow/results/ihp-sg13g2/disparity_estimator/eco
FINAL_DB := $(FINAL_RESULTS)/6_final.odb
FINAL_BUILD := $(SCRIPTS_BUILD)/final
FINAL_NETLIST := $(FINAL_BUILD)/disparity_estimator.v

final-netlist:
	@test -f $(FINAL_DB) || { echo "final-netlist: no final database $(FINAL_DB); run make eco"; exit 1; }
	mkdir -p $(FINAL_BUILD)
	cd $(SCRIPTS_ROOT) && NETLIST_DB=$(FINAL_DB) NETLIST_OUT=$(FINAL_NETLIST).new \
	  openroad -no_init -exit scripts/write_netlist.tcl > $(FINAL_BUILD)/write_netlist.log 2>&1
	if cmp -s $(FINAL_NETLIST).new $(FINAL_NETLIST); then rm $(FINAL_NETLIST).new; \
	else mv $(FINAL_NETLIST).new $(FINAL_NETLIST); fi

# Loop, scan shift, four-state reset, utilization, clock skew, the clock rule, ties and spares and the
# density of u_current's register array on the final layout;
# reports in build/scripts/final
final-scripts: final-netlist
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j1 loop scan-sim xcheck utilization clock-skew \
	  clock-rule tie-spare-check cell-density tie-spare-check-bad cell-density-bad \
	  NETLIST=$(FINAL_NETLIST) SCAN_NETLIST=$(FINAL_NETLIST) LAYOUT_DB=$(FINAL_DB) \
	  LAYOUT_DEF=$(FINAL_RESULTS)/6_final.def SCRIPTS_BUILD=$(FINAL_BUILD)

# Each check uses up to four threads, so these run one after the other
scripts-checks:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j1 loop scan-sim xcheck offsets

scripts-bad:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j1 loop-bad scan-sim-bad xcheck-bad offsets-bad


# The worked case of design review E1: a configuration handshake cut by an APB reset, then an APPLY or
# a pixel-side fetch at each APB edge after the release, on release 1.1's unit (rtl/apb_registers.sv
# with eco/apb_registers.patch taken back) and on the unit in rtl/
APB_CASES_BUILD := $(SCRIPTS_ROOT)/build/scripts/apb_cases
.PHONY: apb-cases
apb-cases:
	@mkdir -p $(APB_CASES_BUILD)
	patch -R -s -F0 -o $(APB_CASES_BUILD)/apb_registers_release_1_1.sv $(SCRIPTS_ROOT)/rtl/apb_registers.sv \
	  $(SCRIPTS_ROOT)/eco/apb_registers.patch
	cd $(SCRIPTS_ROOT) && python3 -B scripts/apb_cases.py --short-reset --outside > build/scripts/apb_cases.txt
	@echo "apb-cases: tables in build/scripts/apb_cases.txt"
