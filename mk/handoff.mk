# Hand-off views for chip integration: GDS, abstract LEF, netlist, Liberty and SPEF of each corner, and the
# constraints of each mode, then the check of the top's Liberty against its flat routed netlists

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# One level's views
# $(1) top prefix (TOP or TWO), $(2) stage prefix (STAGE or SQUARE), $(3) folder of the top's views,
# $(4) folder of the stage's views, $(5) target suffix
define handoff_level
$(1)_HANDOFF_FILES := $$(addprefix $(3)/,grenadier.gds grenadier.lef grenadier.v \
  $$(foreach corner,$$(HANDOFF_CORNERS),grenadier_$$(corner).lib grenadier_$$(corner).spef) \
  $$(foreach mode,$$(HANDOFF_MODES),grenadier_$$(mode).sdc))

$(3)/grenadier.gds: $$($(1)_DIR)/final/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(3)/grenadier.lef: $$($(1)_DIR)/final/final.odb flow/top/views_abstract.tcl
	@mkdir -p $$(@D) $(3)/logs
	$$($(1)_ENV) VIEWS_DIR=$$(@D) STEP=views PREVIOUS_STEP=final \
	  $$(OPENROAD) -log $(3)/logs/grenadier_abstract.log flow/top/views_abstract.tcl

$(3)/grenadier.v: $(3)/grenadier.lef
	@test -f $$@

# Each corner's Liberty comes from a session of its own, with the clock ports undriven.
$(3)/grenadier_%.lib $(3)/grenadier_%.spef: $$($(1)_DIR)/final/final.odb flow/views.tcl $$(TOP_CORNERS) $$(TOP_SDC)
	@mkdir -p $$(@D) $(3)/logs
	$$($(1)_ENV) SDC_VIEWS=1 VIEW=$$* VIEW_CORNERS=top/corners.tcl VIEWS_DIR=$$(@D) STEP=views PREVIOUS_STEP=final \
	  $$(OPENROAD) -log $(3)/logs/grenadier_$$*.log flow/views.tcl

$(3)/grenadier_%.sdc: constraints/handoff/grenadier_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# The stage block, from its own views
handoff-views$(5): $$($(2)_VIEWS)/grenadier_stage.lef $$(foreach corner,$$(HANDOFF_CORNERS),$$($(2)_VIEWS)/grenadier_stage_$$(corner).lib) \
  $$($(1)_HANDOFF_FILES)
	@mkdir -p $(4)
	cp $$($(2)_FINAL).gds $(4)/grenadier_stage.gds
	cp $$($(2)_FINAL).v $(4)/grenadier_stage.v
	cp $$($(2)_VIEWS)/grenadier_stage.lef $$($(2)_VIEWS)/grenadier_stage_*.lib $$($(2)_VIEWS)/grenadier_stage_*.spef $(4)/
	cp $$(STAGE_SDC) $(4)/grenadier_stage.sdc
	@ls -l $(4) $(3)

# The check's output goes to check_views.txt beside the views; a miss gives exit 1, a check that cannot run exit 2
check-views$(5): handoff-views$(5)
	@mkdir -p $(3)/logs
	@set -o pipefail; timeout 1h scripts/liberty_check --views $(3) --stage $$($(2)_FINAL).v \
	  --stage-spef '$$($(2)_VIEWS)/grenadier_stage_{view}.spef' --work $(3)/logs \
	  2>&1 | tee $(3)/check_views.txt

handoff$(5): check-views$(5)
endef

.PHONY: handoff handoff-views check-views handoff-two-stage handoff-views-two-stage check-views-two-stage

$(TOP_DIR)/final/final.gds: $(TOP_DIR)/final/final.odb

# Release 1.0 in build/handoff/grenadier and build/handoff/grenadier_stage
$(eval $(call handoff_level,TOP,STAGE,$(HANDOFF_DIR)/grenadier,$(HANDOFF_DIR)/grenadier_stage,))

# The two-stage derivative in build/handoff/grenadier_two_stage and build/handoff/grenadier_stage_square
$(eval $(call handoff_level,TWO,SQUARE,$(HANDOFF_DIR)/grenadier_two_stage,$(HANDOFF_DIR)/grenadier_stage_square,-two-stage))
