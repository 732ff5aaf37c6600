# Clock tree, routing, final layout, views and sign-off of the stage block

STAGE_VIEWS := $(STAGE_DIR)/views
STAGE_FINAL := $(STAGE_DIR)/final/final

.PHONY: stage-cts stage-route stage-eco stage-final stage-views stage-signoff

$(eval $(call step,STAGE,cts,scan_place,flow/cts.tcl,flow/corners.tcl $(STAGE_SDC)))
$(eval $(call step,STAGE,route,cts,flow/route.tcl,flow/corners.tcl))
$(eval $(call step,STAGE,eco,route,flow/eco.tcl,flow/corners.tcl))
$(eval $(call step,STAGE,final,eco,flow/final.tcl,flow/corners.tcl))

$(STAGE_FINAL).gds: $(STAGE_DIR)/final/final.odb

# One session a corner, since a view written with several corners loaded
# carries the slow clock-to-output at every corner.
$(STAGE_VIEWS)/grenadier_stage.lef: $(STAGE_DIR)/final/final.odb flow/views.tcl flow/corners.tcl
	@mkdir -p $(@D)
	$(STAGE_ENV) SDC_VIEWS=1 VIEW=abstract STEP=views PREVIOUS_STEP=final $(OPENROAD) -log $(@D)/abstract.log flow/views.tcl

$(STAGE_VIEWS)/grenadier_stage_%.lib: $(STAGE_DIR)/final/final.odb flow/views.tcl flow/corners.tcl
	@mkdir -p $(@D)
	$(STAGE_ENV) SDC_VIEWS=1 VIEW=$* STEP=views PREVIOUS_STEP=final $(OPENROAD) -log $(@D)/$*.log flow/views.tcl

stage-cts: $(STAGE_DIR)/cts/cts.odb
stage-route: $(STAGE_DIR)/route/route.odb
stage-eco: $(STAGE_DIR)/eco/eco.odb
stage-final: $(STAGE_DIR)/final/final.odb
stage-views: $(STAGE_VIEWS)/grenadier_stage.lef $(foreach corner,ss tt ff,$(STAGE_VIEWS)/grenadier_stage_$(corner).lib)

stage-signoff: $(STAGE_DIR)/final/final.odb $(STAGE_FINAL).gds
	signoff run signoff/grenadier_stage.toml --out $(BUILD)/signoff/grenadier_stage -j 8
