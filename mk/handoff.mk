# Hand-off views for chip integration: GDS, abstract LEF, netlist, Liberty and SPEF of each corner, and the
# constraints of each mode, then the check of the top's Liberty against its flat routed netlists

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_STAGE := $(HANDOFF_DIR)/grenadier_stage
HANDOFF_TOP := $(HANDOFF_DIR)/grenadier
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/,grenadier.gds grenadier.lef grenadier.v \
  $(foreach corner,$(HANDOFF_CORNERS),grenadier_$(corner).lib grenadier_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),grenadier_$(mode).sdc))

.PHONY: handoff handoff-views check-views

$(TOP_DIR)/final/final.gds: $(TOP_DIR)/final/final.odb

# Top
# The views are written straight into the hand-off folder. Each corner's
# Liberty comes from a session of its own, with the clock ports undriven.
$(HANDOFF_TOP)/grenadier.gds: $(TOP_DIR)/final/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/grenadier.lef: $(TOP_DIR)/final/final.odb flow/top/views_abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(TOP_ENV) VIEWS_DIR=$(@D) STEP=views PREVIOUS_STEP=final \
	  $(OPENROAD) -log $(HANDOFF_LOGS)/grenadier_abstract.log flow/top/views_abstract.tcl

$(HANDOFF_TOP)/grenadier.v: $(HANDOFF_TOP)/grenadier.lef
	@test -f $@

$(HANDOFF_TOP)/grenadier_%.lib $(HANDOFF_TOP)/grenadier_%.spef: $(TOP_DIR)/final/final.odb flow/views.tcl $(TOP_CORNERS) $(TOP_SDC)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(TOP_ENV) SDC_VIEWS=1 VIEW=$* VIEW_CORNERS=top/corners.tcl VIEWS_DIR=$(@D) STEP=views PREVIOUS_STEP=final \
	  $(OPENROAD) -log $(HANDOFF_LOGS)/grenadier_$*.log flow/views.tcl

$(HANDOFF_TOP)/grenadier_%.sdc: constraints/handoff/grenadier_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Stage block, from its own views
handoff-views: stage-views $(HANDOFF_TOP_FILES)
	@mkdir -p $(HANDOFF_STAGE)
	cp $(STAGE_FINAL).gds $(HANDOFF_STAGE)/grenadier_stage.gds
	cp $(STAGE_FINAL).v $(HANDOFF_STAGE)/grenadier_stage.v
	cp $(STAGE_VIEWS)/grenadier_stage.lef $(STAGE_VIEWS)/grenadier_stage_*.lib $(STAGE_VIEWS)/grenadier_stage_*.spef \
	  $(HANDOFF_STAGE)/
	cp $(STAGE_SDC) $(HANDOFF_STAGE)/grenadier_stage.sdc
	@ls -l $(HANDOFF_STAGE) $(HANDOFF_TOP)

# The check's output goes to check_views.txt beside the views; a miss gives exit 1, a check that cannot run exit 2
check-views: handoff-views
	@mkdir -p $(HANDOFF_LOGS)
	@set -o pipefail; timeout 1h scripts/liberty_check --views $(HANDOFF_TOP) --stage $(STAGE_FINAL).v \
	  --stage-spef '$(STAGE_VIEWS)/grenadier_stage_{view}.spef' --work $(HANDOFF_LOGS) \
	  2>&1 | tee $(HANDOFF_DIR)/check_views.txt

handoff: check-views
