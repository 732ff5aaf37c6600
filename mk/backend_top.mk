# Clock tree, routing, final layout and sign-off of the top level

# The top's steps after placement read the stage block's routed view of
# each corner and its GDS. They are not prerequisites here, because their
# rules would rebuild the stage whenever one of its scripts changes; the
# scripts stop when a view is missing.
export STAGE_VIEWS
export STAGE_GDS = $(STAGE_FINAL).gds
TOP_CORNERS := flow/top/corners.tcl flow/corners.tcl

.PHONY: top-cts top-shift-hold top-global-route top-route top-eco top-final top-signoff

$(eval $(call step,TOP,cts,scan_place,flow/top/cts.tcl,$(TOP_CORNERS) $(TOP_SDC)))
# Delay cells on the lane synchronizer inputs, which only the shift constraints time
$(eval $(call step,TOP,shift_hold,cts,flow/top/shift_hold.tcl,$(TOP_CORNERS) $(TOP_SDC) flow/top/lane_hold.tcl))
$(TOP_DIR)/shift_hold/shift_hold.odb: private TOP_ENV += SDC_MODE=shift
$(eval $(call step,TOP,global_route,shift_hold,flow/top/global_route.tcl,$(TOP_CORNERS)))
$(eval $(call step,TOP,route,global_route,flow/top/route.tcl,$(TOP_CORNERS)))
# ECO on the routed wires: clock balance and hold in func, then the lane synchronizers' hold in shift
$(eval $(call step,TOP,eco,route,flow/top/eco.tcl,$(TOP_CORNERS) $(TOP_SDC) flow/top/extract.tcl))
$(TOP_DIR)/eco/eco.odb: private TOP_ENV += ECO_MODE=func
$(eval $(call step,TOP,eco_shift,eco,flow/top/eco.tcl,$(TOP_CORNERS) $(TOP_SDC) flow/top/lane_hold.tcl flow/top/extract.tcl))
$(TOP_DIR)/eco_shift/eco_shift.odb: private TOP_ENV += ECO_MODE=shift SDC_MODE=shift
$(eval $(call step,TOP,final,eco_shift,flow/final.tcl))

top-cts: $(TOP_DIR)/cts/cts.odb
top-shift-hold: $(TOP_DIR)/shift_hold/shift_hold.odb
top-global-route: $(TOP_DIR)/global_route/global_route.odb
top-route: $(TOP_DIR)/route/route.odb
top-eco: $(TOP_DIR)/eco_shift/eco_shift.odb
top-final: $(TOP_DIR)/final/final.odb

top-signoff: $(TOP_DIR)/final/final.odb
	signoff run signoff/grenadier.toml --out $(BUILD)/signoff/grenadier -j 8
