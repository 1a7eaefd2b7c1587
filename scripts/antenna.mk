# Antenna ratios of the final GDS under a stricter reading of the kit's deck; included after scripts.mk

ANTENNA_STRICT_GDS ?= $(SCRIPTS_ROOT)/build/flow/results/ihp-sg13g2/disparity_estimator/eco/6_final.gds
ANTENNA_STRICT_DEF ?= $(SCRIPTS_ROOT)/build/flow/results/ihp-sg13g2/disparity_estimator/eco/6_final.def
ANTENNA_STRICT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_STRICT_BAD := $(SCRIPTS_BUILD)/antenna_strict_bad
ANTENNA_STRICT_RUN = cd $(SCRIPTS_ROOT) && $(SCRIPTS_PYTHON) scripts/antenna_strict.py \
  --gds $(ANTENNA_STRICT_GDS) --def $(ANTENNA_STRICT_DEF)

.PHONY: antenna-strict antenna-strict-bad

# About 15 minutes on one thread
antenna-strict:
	$(ANTENNA_STRICT_RUN) --build $(SCRIPTS_BUILD)/antenna_strict --report $(SCRIPTS_BUILD)/antenna_strict.txt

# A copy of the kit's deck without the diode test that the first edit replaces: the check must refuse it
antenna-strict-bad:
	mkdir -p $(ANTENNA_STRICT_BAD)
	sed 's/area(d) > 0.16 ? 1 : 0/area(d) > 0.2 ? 1 : 0/' $(ANTENNA_STRICT_DECK) > $(ANTENNA_STRICT_BAD)/antenna.drc
	@$(call expect_failure,$(ANTENNA_STRICT_RUN) --deck $(ANTENNA_STRICT_BAD)/antenna.drc \
	  --build $(ANTENNA_STRICT_BAD) --report $(ANTENNA_STRICT_BAD)/antenna_strict.txt,\
	  $(ANTENNA_STRICT_BAD)/antenna_strict.txt,matches the kit.s antenna deck 0 times)
