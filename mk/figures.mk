# Figures that sign-off does not measure, from the latest database of each level
# LEVEL picks the top (grenadier, or grenadier_two_stage), and with it its stage block and output folder.

LEVEL ?= grenadier
FIGURES_STAGE.grenadier := grenadier_stage
FIGURES_STAGE.grenadier_two_stage := grenadier_stage_square
FIGURES_STAGE = $(FIGURES_STAGE.$(LEVEL))
FIGURES_BUILD := $(CURDIR)/build
FIGURES_DIR := $(FIGURES_BUILD)/figures$(if $(filter-out grenadier,$(LEVEL)),/$(LEVEL))
FIGURES_STEPS := final/final route/route cts/cts scan_place/scan_place
figures_latest = $(firstword $(wildcard $(foreach step,$(FIGURES_STEPS),$(FIGURES_BUILD)/$(1)/$(step).odb)))
FIGURES_TOP_DB = $(call figures_latest,$(LEVEL))
FIGURES_STAGE_DB = $(call figures_latest,$(FIGURES_STAGE))

# Signed-off netlists and parasitics once both levels have them, else the databases with placement estimates
FIGURES_SIGNOFF = $(FIGURES_BUILD)/signoff
figures_netlist = $(wildcard $(FIGURES_SIGNOFF)/$(1)/layout/final.v)
figures_spef = $(if $(wildcard $(FIGURES_SIGNOFF)/$(1)/parasitics/*.spef),--$(2)-spef $(FIGURES_SIGNOFF)/$(1)/parasitics/{corner}.spef)
FIGURES_LEVELS = $(if $(and $(call figures_netlist,$(LEVEL)),$(call figures_netlist,$(FIGURES_STAGE))),\
  --top $(call figures_netlist,$(LEVEL)) $(call figures_spef,$(LEVEL),top) \
  --stage $(call figures_netlist,$(FIGURES_STAGE)) $(call figures_spef,$(FIGURES_STAGE),stage),\
  --top $(FIGURES_TOP_DB) --stage $(FIGURES_STAGE_DB))
FIGURES_TOP_LEVEL = $(filter-out --stage% $(FIGURES_STAGE_DB) $(call figures_netlist,$(FIGURES_STAGE)) \
  $(FIGURES_SIGNOFF)/$(FIGURES_STAGE)/parasitics/{corner}.spef,$(FIGURES_LEVELS))
# The top is timed with ideal clocks until it has a tree
FIGURES_CLOCKS = $(if $(filter %/scan_place.odb,$(FIGURES_TOP_DB)),--ideal-clocks)

# The scripts' own defaults are release 1.0's levels and build/figures, so their options are given only for others
FIGURES_WORK = $(if $(filter-out $(CURDIR)/build/figures,$(FIGURES_DIR)),--work $(FIGURES_DIR))
figures_work = $(if $(FIGURES_WORK),--work $(FIGURES_DIR)/$(1))
FIGURES_POWER_LEVELS = $(if $(filter-out grenadier,$(LEVEL)),--top-level $(LEVEL) --stage-level $(FIGURES_STAGE))

FIGURES_COMMAND.slvt_share = scripts/slvt_share $(FIGURES_TOP_DB) $(FIGURES_STAGE_DB) $(call figures_work,slvt_share)
FIGURES_COMMAND.utilization = scripts/utilization $(FIGURES_TOP_DB) $(FIGURES_STAGE_DB) $(call figures_work,utilization)
FIGURES_COMMAND.clock_skew = scripts/clock_skew $(FIGURES_LEVELS) $(FIGURES_WORK)
FIGURES_COMMAND.strobe_spread = scripts/strobe_spread $(FIGURES_TOP_LEVEL) $(FIGURES_WORK)
FIGURES_COMMAND.idle_ratio = scripts/idle_ratio $(FIGURES_LEVELS) $(FIGURES_WORK) $(FIGURES_POWER_LEVELS)
FIGURES_COMMAND.flat_timing = scripts/flat_timing $(FIGURES_LEVELS) $(FIGURES_CLOCKS) $(FIGURES_WORK)
FIGURES := slvt_share utilization clock_skew strobe_spread idle_ratio flat_timing
# The derivative's sign-off holds its scan inputs in func (SCAN_IN_IDLE, constraints/grenadier.sdc), and so do
# its figure scripts
FIGURES_ENV = $(if $(filter grenadier_two_stage,$(LEVEL)),SCAN_IN_IDLE=1)

FIGURES_READY = test -n "$(FIGURES_STAGE)" || { echo "LEVEL $(LEVEL) is neither grenadier nor grenadier_two_stage"; exit 2; }; \
  test -n "$(FIGURES_TOP_DB)" -a -n "$(FIGURES_STAGE_DB)" || \
  { echo "no database of both $(LEVEL) and $(FIGURES_STAGE) under $(FIGURES_BUILD)/"; exit 2; }

.PHONY: figures $(addprefix figure-,$(FIGURES)) two-stage-figures

# Each script's output goes to FIGURES_DIR/NAME.txt; a miss gives exit 1, a script that cannot run exit 2
$(addprefix figure-,$(FIGURES)): figure-%:
	@$(FIGURES_READY)
	@mkdir -p $(FIGURES_DIR)
	@echo "$(FIGURES_COMMAND.$*)"
	@set -o pipefail; $(FIGURES_ENV) $(FIGURES_COMMAND.$*) 2>&1 | tee $(FIGURES_DIR)/$*.txt

# All six, each run whatever the others gave; rows for signoff/pending are collected in FIGURES_DIR/pending.txt
figures:
	@$(FIGURES_READY)
	@mkdir -p $(FIGURES_DIR)
	@status=0; \
	$(foreach name,$(FIGURES),echo "$(FIGURES_COMMAND.$(name))"; \
	  $(FIGURES_ENV) $(FIGURES_COMMAND.$(name)) > $(FIGURES_DIR)/$(name).txt 2>&1; result=$$?; \
	  grep -v '^FIGURE ' $(FIGURES_DIR)/$(name).txt; echo "$(name) exit $$result"; \
	  [ $$result -gt $$status ] && status=$$result;) \
	grep -h '^PENDING ' $(addprefix $(FIGURES_DIR)/,$(addsuffix .txt,$(FIGURES))) | sed 's/^PENDING //' \
	  > $(FIGURES_DIR)/pending.txt; \
	echo "rows for signoff/pending: $(FIGURES_DIR)/pending.txt"; exit $$status

two-stage-figures:
	@$(MAKE) --no-print-directory figures LEVEL=grenadier_two_stage

# Scan shift and reset check of the two-stage derivative's final netlists
FIGURES_TWO_DIR := $(BUILD)/grenadier_two_stage
FIGURES_SQUARE_DIR := $(BUILD)/grenadier_stage_square

.PHONY: two-stage-scan-shift two-stage-xcheck two-stage-scan-in-cone

two-stage-scan-shift: $(FIGURES_SQUARE_DIR)/final/final.odb $(FIGURES_TWO_DIR)/final/final.odb
	SCAN_WORK=$(BUILD)/scan/final/grenadier_stage_square tests/scan/run.sh grenadier_stage_square \
	  $(FIGURES_SQUARE_DIR)/final/final.odb
	SCAN_WORK=$(BUILD)/scan/final/grenadier_two_stage tests/scan/run.sh grenadier_two_stage \
	  $(FIGURES_TWO_DIR)/final/final.odb $(FIGURES_SQUARE_DIR)/final/final.odb

# final.tcl writes each netlist beside its database
two-stage-xcheck: $(FIGURES_SQUARE_DIR)/final/final.odb $(FIGURES_TWO_DIR)/final/final.odb
	XCHECK_WORK=$(BUILD)/scan/xcheck_two_stage tests/xcheck/run.sh $(FIGURES_TWO_DIR)/final/final.v \
	  $(FIGURES_SQUARE_DIR)/final/final.v

# The derivative's scan inputs reach SI inputs alone, on which its SDC's case analysis in func rests
two-stage-scan-in-cone: $(FIGURES_TWO_DIR)/final/final.odb
	scripts/scan_in_cone $(FIGURES_TWO_DIR)/final/final.v

# The kit's deck over the whole die of each top (scripts/full_drc), where sign-off's drawn windows leave most of it
# unchecked; it reads the rules that sign-off's drc of the same layout showed, so it runs after that sign-off
FULL_DRC_DIR := $(BUILD)/full_drc
FULL_DRC_JOBS ?= 8
.PHONY: full-drc two-stage-full-drc full-drc-selftest

# Sign-off's drc with further seeds (its own command, each draw in a folder of its own) gives full_drc more of the
# rules that stock blocks break: on release 1.0's top, GATE.S.1 lies only in windows over the stage block's rows,
# which the full run's draw (seed 1) does not reach and seed 14 does (run r31)
FULL_DRC_SEEDS_grenadier ?= 14 16 17
FULL_DRC_SEEDS_grenadier_two_stage ?= 4
DRC_DRAWS_DIR := $(BUILD)/drc_draws
draws_of = $(foreach seed,$(FULL_DRC_SEEDS_$(1)),$(DRC_DRAWS_DIR)/$(1)_s$(seed)/drc/violations.txt)

$(DRC_DRAWS_DIR)/grenadier_s%/drc/violations.txt: $(BUILD)/grenadier/final/final.gds
	signoff run signoff/grenadier.toml --only drc --seed $* -j 3 --out $(DRC_DRAWS_DIR)/grenadier_s$*

$(DRC_DRAWS_DIR)/grenadier_two_stage_s%/drc/violations.txt: $(FIGURES_TWO_DIR)/final/final.gds
	signoff run signoff/grenadier_two_stage.toml --only drc --seed $* -j 3 --out $(DRC_DRAWS_DIR)/grenadier_two_stage_s$*

full-drc: $(BUILD)/grenadier/final/final.gds $(call draws_of,grenadier)
	@mkdir -p $(FULL_DRC_DIR)
	set -o pipefail; scripts/full_drc --gds $< --signoff-drc $(BUILD)/signoff/grenadier/drc \
	  $(dir $(call draws_of,grenadier)) \
	  --work $(FULL_DRC_DIR)/grenadier --jobs $(FULL_DRC_JOBS) --timeout 240 | tee $(FULL_DRC_DIR)/grenadier.txt

two-stage-full-drc: $(FIGURES_TWO_DIR)/final/final.gds $(call draws_of,grenadier_two_stage)
	@mkdir -p $(FULL_DRC_DIR)
	set -o pipefail; scripts/full_drc --gds $< --signoff-drc $(BUILD)/signoff/grenadier_two_stage/drc \
	  $(dir $(call draws_of,grenadier_two_stage)) \
	  --work $(FULL_DRC_DIR)/grenadier_two_stage --jobs $(FULL_DRC_JOBS) --timeout 240 | tee $(FULL_DRC_DIR)/grenadier_two_stage.txt

# Its own test: a layout with an M2 wire under the width rule fails it (exit 1), and passes once sign-off's list
# shows that rule. Two M5 wires joined only by a pin shape must add no marker (pin shapes are metal).
full-drc-selftest:
	rm -rf $(FULL_DRC_DIR)/selftest
	$(PYTHON_EXE) tests/cases/full_drc/make_case.py $(FULL_DRC_DIR)/selftest
	cd $(FULL_DRC_DIR)/selftest; status=0; $(CURDIR)/scripts/full_drc --gds case.gds --signoff-drc drc --work bad \
	  > bad.txt || status=$$?; cat bad.txt; test $$status -eq 1 && grep -q 'FAILED.*M2.W.1' bad.txt && \
	  grep -q 'on all 2 windows' bad.txt && grep -q '^FIGURE full_drc_markers 2$$' bad.txt
	cd $(FULL_DRC_DIR)/selftest; echo "M2.W.1 0.0 0.0 2.0 0.01" >> drc/violations.txt; \
	  $(CURDIR)/scripts/full_drc --gds case.gds --signoff-drc drc --work good
