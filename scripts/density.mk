# Layer density of the final GDS for the integration notes, included after scripts.mk

DENSITY_GDS ?= $(FLOW_WORK)/results/ihp-sg13g2/disparity_estimator/eco/6_final.gds
DENSITY_BAD := $(SCRIPTS_BUILD)/density_bad
DENSITY_RUN = cd $(SCRIPTS_ROOT) && $(SCRIPTS_PYTHON) scripts/density.py

# Bad copies of DENSITY_GDS: the top cell renamed, and Metal1 drawing (8/0) deleted
DENSITY_BAD_WRITE = import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
  top = layout.top_cell(); top.name = "renamed_top"; layout.write(sys.argv[2]); top.name = sys.argv[4]; \
  layout.clear_layer(layout.layer(8, 0)); layout.write(sys.argv[3])

.PHONY: density density-bad

density:
	$(DENSITY_RUN) --gds $(DENSITY_GDS) --report $(SCRIPTS_BUILD)/density.txt

density-bad:
	mkdir -p $(DENSITY_BAD)
	$(SCRIPTS_PYTHON) -c '$(DENSITY_BAD_WRITE)' $(DENSITY_GDS) $(DENSITY_BAD)/renamed_top.gds \
	  $(DENSITY_BAD)/no_metal1.gds disparity_estimator
	@$(call expect_failure,$(DENSITY_RUN) --gds $(DENSITY_BAD)/no_metal1.gds --report $(DENSITY_BAD)/no_metal1.txt,\
	  $(DENSITY_BAD)/no_metal1.txt,Metal1 has no shapes in the die)
	@$(call expect_failure,$(DENSITY_RUN) --gds $(DENSITY_BAD)/renamed_top.gds --report $(DENSITY_BAD)/renamed_top.txt,\
	  $(DENSITY_BAD)/renamed_top.txt,no top cell disparity_estimator in)
	@$(call expect_failure,$(DENSITY_RUN) --gds $(DENSITY_BAD)/absent.gds --report $(DENSITY_BAD)/absent.txt,\
	  $(DENSITY_BAD)/absent.txt,GDS .*absent.gds is missing)
