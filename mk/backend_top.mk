# Clock tree, routing, final layout and sign-off of the top level

# The top's steps after placement read the stage block's routed view of
# each corner and its GDS. They are not prerequisites here, because their
# rules would rebuild the stage whenever one of its scripts changes; the
# scripts stop when a view is missing.
export STAGE_VIEWS
export STAGE_GDS = $(STAGE_FINAL).gds
TOP_CORNERS := flow/top/corners.tcl flow/corners.tcl

.PHONY: top-cts top-global-route top-route top-final top-signoff

$(eval $(call step,TOP,cts,scan_place,flow/top/cts.tcl,$(TOP_CORNERS) $(TOP_SDC)))
$(eval $(call step,TOP,global_route,cts,flow/top/global_route.tcl,$(TOP_CORNERS)))
$(eval $(call step,TOP,route,global_route,flow/top/route.tcl,$(TOP_CORNERS)))
$(eval $(call step,TOP,final,route,flow/top/final.tcl))

top-cts: $(TOP_DIR)/cts/cts.odb
top-global-route: $(TOP_DIR)/global_route/global_route.odb
top-route: $(TOP_DIR)/route/route.odb
top-final: $(TOP_DIR)/final/final.odb

top-signoff: $(TOP_DIR)/final/final.odb
	signoff run signoff/grenadier.toml --out $(BUILD)/signoff/grenadier -j 8
