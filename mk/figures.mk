# Figures that sign-off does not measure, from the latest database of each level

FIGURES_DIR := $(CURDIR)/build/figures
FIGURES_STEPS := final/final route/route cts/cts scan_place/scan_place
figures_latest = $(firstword $(wildcard $(foreach step,$(FIGURES_STEPS),$(CURDIR)/build/$(1)/$(step).odb)))
FIGURES_TOP_DB = $(call figures_latest,grenadier)
FIGURES_STAGE_DB = $(call figures_latest,grenadier_stage)

# Signed-off netlists and parasitics once both levels have them, else the databases with placement estimates
FIGURES_SIGNOFF = $(CURDIR)/build/signoff
figures_netlist = $(wildcard $(FIGURES_SIGNOFF)/$(1)/layout/final.v)
figures_spef = $(if $(wildcard $(FIGURES_SIGNOFF)/$(1)/parasitics/*.spef),--$(2)-spef $(FIGURES_SIGNOFF)/$(1)/parasitics/{corner}.spef)
FIGURES_LEVELS = $(if $(and $(call figures_netlist,grenadier),$(call figures_netlist,grenadier_stage)),\
  --top $(call figures_netlist,grenadier) $(call figures_spef,grenadier,top) \
  --stage $(call figures_netlist,grenadier_stage) $(call figures_spef,grenadier_stage,stage),\
  --top $(FIGURES_TOP_DB) --stage $(FIGURES_STAGE_DB))
FIGURES_TOP_LEVEL = $(filter-out --stage% $(FIGURES_STAGE_DB) $(call figures_netlist,grenadier_stage) \
  $(FIGURES_SIGNOFF)/grenadier_stage/parasitics/{corner}.spef,$(FIGURES_LEVELS))
# The top is timed with ideal clocks until it has a tree
FIGURES_CLOCKS = $(if $(filter %/scan_place.odb,$(FIGURES_TOP_DB)),--ideal-clocks)

FIGURES_COMMAND.slvt_share = scripts/slvt_share $(FIGURES_TOP_DB) $(FIGURES_STAGE_DB)
FIGURES_COMMAND.utilization = scripts/utilization $(FIGURES_TOP_DB) $(FIGURES_STAGE_DB)
FIGURES_COMMAND.clock_skew = scripts/clock_skew $(FIGURES_LEVELS)
FIGURES_COMMAND.strobe_spread = scripts/strobe_spread $(FIGURES_TOP_LEVEL)
FIGURES_COMMAND.idle_ratio = scripts/idle_ratio $(FIGURES_LEVELS)
FIGURES_COMMAND.flat_timing = scripts/flat_timing $(FIGURES_LEVELS) $(FIGURES_CLOCKS)
FIGURES := slvt_share utilization clock_skew strobe_spread idle_ratio flat_timing

.PHONY: figures $(addprefix figure-,$(FIGURES))

# Each script's output goes to build/figures/NAME.txt; a miss gives exit 1, a script that cannot run exit 2
$(addprefix figure-,$(FIGURES)): figure-%:
	@test -n "$(FIGURES_TOP_DB)" -a -n "$(FIGURES_STAGE_DB)" || { echo "no database of both levels under build/"; exit 2; }
	@mkdir -p $(FIGURES_DIR)
	@echo "$(FIGURES_COMMAND.$*)"
	@set -o pipefail; $(FIGURES_COMMAND.$*) 2>&1 | tee $(FIGURES_DIR)/$*.txt

# All six, each run whatever the others gave; rows for signoff/pending are collected in build/figures/pending.txt
figures:
	@test -n "$(FIGURES_TOP_DB)" -a -n "$(FIGURES_STAGE_DB)" || { echo "no database of both levels under build/"; exit 2; }
	@mkdir -p $(FIGURES_DIR)
	@status=0; \
	$(foreach name,$(FIGURES),echo "$(FIGURES_COMMAND.$(name))"; \
	  $(FIGURES_COMMAND.$(name)) > $(FIGURES_DIR)/$(name).txt 2>&1; result=$$?; \
	  grep -v '^FIGURE ' $(FIGURES_DIR)/$(name).txt; echo "$(name) exit $$result"; \
	  [ $$result -gt $$status ] && status=$$result;) \
	grep -h '^PENDING ' $(addprefix $(FIGURES_DIR)/,$(addsuffix .txt,$(FIGURES))) | sed 's/^PENDING //' \
	  > $(FIGURES_DIR)/pending.txt; \
	echo "rows for signoff/pending: $(FIGURES_DIR)/pending.txt"; exit $$status
