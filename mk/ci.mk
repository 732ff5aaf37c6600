# Continuous integration: sign-off gates, model vectors, every level through placement or synthesis, and each
# level's early sign-off and floorplan check

SIGNOFF ?= signoff
CI_STAGE_PLACED ?= $(STAGE_DIR)/scan_place/scan_place.odb
CI_SQUARE_PLACED ?= $(SQUARE_DIR)/scan_place/scan_place.odb
CI_TOP_SYNTH ?= $(TOP_DIR)/synth/1_2_yosys.v
CI_TWO_STAGE_SYNTH ?= $(TWO_DIR)/synth/1_2_yosys.v
# Level builds side by side, sharing NUM_CORES, since most placement steps use one thread
CI_JOBS ?= 2
CI_LEVEL_CORES = $(shell echo $$(( ($(NUM_CORES) + $(CI_JOBS) - 1) / $(CI_JOBS) )))

# $(1) configuration, $(2) placed database or synthesized netlist
define ci_early
$(SIGNOFF) run signoff/$(1).toml -j $(NUM_CORES) --early $(2) --out $(BUILD)/signoff/$(1).early
endef

.PHONY: ci ci-levels ci-two-stage-floorplan
ci:
	$(SIGNOFF) run signoff/grenadier.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/grenadier
	$(SIGNOFF) run signoff/grenadier_two_stage.toml -j $(NUM_CORES) --only lock,design,bench \
	  --out $(BUILD)/signoff/grenadier_two_stage
	python3 model/check_vectors.py
	$(MAKE) full-drc-selftest
	$(MAKE) -j $(CI_JOBS) NUM_CORES=$(CI_LEVEL_CORES) ci-levels
	$(call ci_early,grenadier_stage,$(CI_STAGE_PLACED))
	$(call ci_early,grenadier_stage_square,$(CI_SQUARE_PLACED))
	$(call ci_early,grenadier,$(CI_TOP_SYNTH))
	$(call ci_early,grenadier_two_stage,$(CI_TWO_STAGE_SYNTH))
	$(MAKE) ci-floorplan
	$(MAKE) ci-two-stage-floorplan

# Both stage blocks placed, with the abstracts that the tops' floorplans read, and both tops synthesized
ci-levels: stage-place square-place top-synth two-stage-synth

# The derivative's top is floorplanned on the placed square stage's abstract, because CI routes no block
ci-two-stage-floorplan:
	$(MAKE) TWO_STAGE_LEF=$(SQUARE_ABSTRACT).lef TWO_STAGE_LIB=$(SQUARE_ABSTRACT).lib \
	  check-square-floorplan check-two-stage-settings
