# LEF boundary against release 1.2's, and cell density in u_current's register array; included after scripts.mk

BOUNDARY_LEF ?= $(SCRIPTS_ROOT)/build/views/disparity_estimator.lef
BOUNDARY_REFERENCE ?= $(SCRIPTS_ROOT)/views/boundary_release_1_2.txt
BOUNDARY_RUN = cd $(SCRIPTS_ROOT) && $(SCRIPTS_PYTHON) scripts/boundary_compare.py --reference $(BOUNDARY_REFERENCE)

# A final DEF, or a database by its .odb name
CELL_DENSITY_DEF ?= $(FINAL_RESULTS)/6_final.def
CELL_DENSITY_LIMIT ?= 0.80
CELL_DENSITY_BAD := $(SCRIPTS_BUILD)/cell_density_bad
CELL_DENSITY_RUN = cd $(SCRIPTS_ROOT) && $(SCRIPTS_PYTHON) scripts/cell_density.py

.PHONY: boundary-compare boundary-compare-bad cell-density cell-density-bad

boundary-compare:
	$(BOUNDARY_RUN) --lef $(BOUNDARY_LEF) --report $(SCRIPTS_BUILD)/boundary_compare.txt

# cur_data[3] moved by one site (0.48 um) along the south edge in a copy of the LEF
boundary-compare-bad:
	mkdir -p $(SCRIPTS_BUILD)
	awk '$$1 == "PIN" && $$2 == "cur_data[3]" { pin = 1 } pin && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48; pin = 0; found = 1 } \
	  { print } END { exit !found }' $(BOUNDARY_LEF) > $(SCRIPTS_BUILD)/boundary_compare_bad.lef
	@$(call expect_failure,$(BOUNDARY_RUN) --lef $(SCRIPTS_BUILD)/boundary_compare_bad.lef \
	  --report $(SCRIPTS_BUILD)/boundary_compare_bad.txt,$(SCRIPTS_BUILD)/boundary_compare_bad.txt,pin cur_data.3. port 1 rectangle 1 moved)

cell-density:
	$(CELL_DENSITY_RUN) $(if $(filter %.odb,$(CELL_DENSITY_DEF)),--database,--def) $(CELL_DENSITY_DEF) \
	  --limit $(CELL_DENSITY_LIMIT) --build $(SCRIPTS_BUILD)/cell_density --report $(SCRIPTS_BUILD)/cell_density.txt

# Fifty u_current flip-flops piled onto the root buffer of the measured clock net in a copy of the DEF, held to
# 100%, which no legal placement exceeds; then a net name that the netlist does not have
CELL_DENSITY_PILE = awk 'FNR == NR { name = $$2; gsub(/\\/, "", name); \
  if (name == "clkbuf_0_u_current/g_slot[0].g_line[4].line_clk") { \
  for (i = 1; i < NF; i++) if ($$i == "PLACED") { x = $$(i + 2); y = $$(i + 3) } }; next } \
  /^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
  inside && x != "" && moved < 50 && $$2 ~ /^u_current\// && $$3 ~ /^sg13g2_sdfrbpq_/ { \
  for (i = 1; i < NF; i++) if ($$i == "PLACED") { $$(i + 2) = x; $$(i + 3) = y; moved++ } } \
  { print } END { exit (moved != 50) }'

cell-density-bad:
	mkdir -p $(CELL_DENSITY_BAD)
	$(CELL_DENSITY_PILE) $(CELL_DENSITY_DEF) $(CELL_DENSITY_DEF) > $(CELL_DENSITY_BAD)/piled.def
	@$(call expect_failure,$(CELL_DENSITY_RUN) --def $(CELL_DENSITY_BAD)/piled.def --limit 1.0 \
	  --report $(CELL_DENSITY_BAD)/piled.txt,$(CELL_DENSITY_BAD)/piled.txt,line_clk: 1[0-9][0-9].[0-9]% is over the limit of 100.0%)
	@$(call expect_failure,$(CELL_DENSITY_RUN) --def $(CELL_DENSITY_DEF) --limit 1.0 \
	  --net 'clknet_0_u_current/g_slot[9].g_line[4].line_clk' --report $(CELL_DENSITY_BAD)/no_net.txt,\
	  $(CELL_DENSITY_BAD)/no_net.txt,is not in the DEF)
