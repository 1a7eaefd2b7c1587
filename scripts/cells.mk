# Tie cells and spare groups of the final layout, with a demonstration on broken copies

TIE_SPARE_DEF ?= $(FINAL_RESULTS)/6_final.def
TIE_SPARE_SETTINGS ?= $(SCRIPTS_ROOT)/flow/config.mk $(SCRIPTS_ROOT)/flow/backend.mk
TIE_SPARE_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TIE_SPARE_BAD := $(SCRIPTS_BUILD)/tie_spare_bad
TIE_SPARE_RUN = cd $(SCRIPTS_ROOT) && $(SCRIPTS_PYTHON) scripts/tie_spare_check.py \
  --lef $(TIE_SPARE_PLATFORM)/lef/sg13g2_tech.lef $(TIE_SPARE_PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM_LEFS) \
  --liberty $(TIE_SPARE_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --chains $(SCAN_CHAINS) \
  --settings $(TIE_SPARE_SETTINGS)

.PHONY: tie-spare-check tie-spare-check-bad

tie-spare-check:
	$(TIE_SPARE_RUN) --def $(TIE_SPARE_DEF) --report $(SCRIPTS_BUILD)/tie_spare_check.txt

# The first spare NAND2 moved 200 um east, away from its tie, in a second copy the first spare
# inverter's output put on the tie net of its input, and in a third every antenna diode made a buffer
tie-spare-check-bad:
	@test -f $(TIE_SPARE_DEF) || { echo "$@: no DEF $(TIE_SPARE_DEF)"; exit 1; }
	@mkdir -p $(TIE_SPARE_BAD)
	awk '!moved && $$1 == "-" && $$2 ~ /^spare_x[0-9]+y[0-9]+_nand2_1$$/ && $$6 == "(" { $$7 += 200000; moved = 1 } { print }' \
	  $(TIE_SPARE_DEF) > $(TIE_SPARE_BAD)/moved_load.def
	@$(call expect_failure,$(TIE_SPARE_RUN) --def $(TIE_SPARE_BAD)/moved_load.def --report $(TIE_SPARE_BAD)/moved_load.txt,\
	  $(TIE_SPARE_BAD)/moved_load.txt,reaches spare_x[0-9]*y[0-9]*_nand2_1/[AB] at)
	awk '!joined && match($$0, /\( spare_x[0-9]+y[0-9]+_inv_1 A \)/) { name = substr($$0, RSTART + 2, RLENGTH - 6); \
	  sub(/\( spare_x[0-9]+y[0-9]+_inv_1 A \)/, "& ( " name " Y )"); joined = 1 } { print }' \
	  $(TIE_SPARE_DEF) > $(TIE_SPARE_BAD)/spare_output.def
	@$(call expect_failure,$(TIE_SPARE_RUN) --def $(TIE_SPARE_BAD)/spare_output.def --report $(TIE_SPARE_BAD)/spare_output.txt,\
	  $(TIE_SPARE_BAD)/spare_output.txt,spare output spare_x[0-9]*y[0-9]*_inv_1/Y is on net)
	sed 's/ sg13g2_antennanp + / sg13g2_buf_1 + /' $(TIE_SPARE_DEF) > $(TIE_SPARE_BAD)/diodes_as_loads.def
	@$(call expect_failure,$(TIE_SPARE_RUN) --def $(TIE_SPARE_BAD)/diodes_as_loads.def --report $(TIE_SPARE_BAD)/diodes_as_loads.txt,\
	  $(TIE_SPARE_BAD)/diodes_as_loads.txt,drives [0-9]* pins. over 8)
