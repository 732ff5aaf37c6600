# Two-stage derivative: the square stage block and the top with STAGES = 2
#
# Both levels run the release scripts. Only the level folder, the settings and
# the netlist differ: the square stage places the release stage's synthesized
# netlist in its own outline, and the top is synthesized again with
# GRENADIER_STAGES defined as 2.

SQUARE_DIR := $(BUILD)/grenadier_stage_square
TWO_DIR := $(BUILD)/grenadier_two_stage
SQUARE_SETTINGS := flow/stage_square/settings.tcl
TWO_SETTINGS := flow/two_stage/settings.tcl
SQUARE_VIEWS := $(SQUARE_DIR)/views
SQUARE_FINAL := $(SQUARE_DIR)/final/final
SQUARE_ABSTRACT := $(SQUARE_DIR)/abstract/grenadier_stage

SQUARE_LEFS = $(KIT_LEFS)
SQUARE_ENV = $(COMMON_ENV) DESIGN=grenadier_stage LEVEL_DIR=$(SQUARE_DIR) \
  SETTINGS=$(CURDIR)/$(SQUARE_SETTINGS) SDC_FILE=$(STAGE_SDC) \
  NETLIST=$(STAGE_DIR)/synth/1_2_yosys.v

# The top is built on the routed square stage's views, which its floorplan
# step therefore waits for. TWO_STAGE_LEF=$(SQUARE_ABSTRACT).lef and
# TWO_STAGE_LIB=$(SQUARE_ABSTRACT).lib place it on the placed block's
# abstract instead, for a first look before the stage is routed.
TWO_STAGE_LEF ?= $(SQUARE_VIEWS)/grenadier_stage.lef
TWO_STAGE_LIB ?= $(SQUARE_VIEWS)/grenadier_stage_ss.lib
TWO_STAGE_VIEWS = $(if $(filter $(SQUARE_VIEWS)/%,$(TWO_STAGE_LEF)),\
  $(foreach corner,ss tt ff,$(SQUARE_VIEWS)/grenadier_stage_$(corner).lib))
TWO_LEFS = $(KIT_LEFS) $(TWO_STAGE_LEF)
# The flow leaves SCAN_IN_IDLE unset, which sign-off and the figure scripts set (constraints/grenadier.sdc): its
# func repair with scan_en free then times the scan inputs into the chains' first flops, and so gives them their
# shift-mode hold, which the flow's own shift sessions cannot see behind the root gates.
TWO_ENV = $(COMMON_ENV) DESIGN=grenadier LEVEL_DIR=$(TWO_DIR) \
  SETTINGS=$(CURDIR)/$(TWO_SETTINGS) SDC_FILE=$(TOP_SDC) \
  NETLIST=$(TWO_DIR)/synth/1_2_yosys.v \
  EXTRA_LEF=$(TWO_STAGE_LEF) EXTRA_LIBERTY=$(TWO_STAGE_LIB) \
  STAGE_UTILIZATION=$(SQUARE_DIR)/reports/utilization.txt \
  STAGE_DIR=$(SQUARE_DIR) STAGE_VIEWS=$(SQUARE_VIEWS) STAGE_GDS=$(SQUARE_FINAL).gds

.PHONY: square-place square-cts square-route square-final square-views square-signoff
.PHONY: two-stage-synth two-stage-floorplan two-stage-place two-stage-cts two-stage-global-route
.PHONY: two-stage-route two-stage-final two-stage-signoff

# Synthesis of the top with two stages
$(TWO_DIR)/synth/1_2_yosys.v: $(TOP_RTL) flow/top/config.mk flow/two_stage/config.mk $(TOP_SDC)
	TMPDIR=/tmp $(call orfs_synth,two_stage,$(TWO_DIR))

two-stage-synth: $(TWO_DIR)/synth/1_2_yosys.v

# Square stage block: floorplan to placed and stitched
$(eval $(call step,SQUARE,floorplan,,flow/stage/floorplan.tcl,$(STAGE_DIR)/synth/1_2_yosys.v $(STAGE_SDC)))
$(eval $(call step,SQUARE,macros,floorplan,flow/stage/macros.tcl))
$(eval $(call step,SQUARE,pins,macros,flow/stage/pins.tcl))
$(eval $(call step,SQUARE,taps,pins,flow/tapcell.tcl))
$(eval $(call step,SQUARE,pdn,taps,flow/stage/pdn.tcl))
$(eval $(call step,SQUARE,scan,pdn,flow/scan.tcl))
$(eval $(call step,SQUARE,gplace,scan,flow/global_place.tcl))
$(eval $(call step,SQUARE,repair,gplace,flow/repair.tcl))
$(eval $(call step,SQUARE,dplace,repair,flow/detail_place.tcl))
$(eval $(call step,SQUARE,stitch,dplace,flow/scan_stitch.tcl))
$(eval $(call step,SQUARE,scan_repair,stitch,flow/scan_repair.tcl))
$(eval $(call step,SQUARE,scan_place,scan_repair,flow/detail_place.tcl))
$(eval $(call reports,SQUARE))

$(SQUARE_ABSTRACT).lef: $(SQUARE_DIR)/scan_place/scan_place.odb $(SQUARE_DIR)/reports/setup_paths.txt flow/abstract.tcl
	@mkdir -p $(@D)
	$(SQUARE_ENV) SDC_VIEWS=1 STEP=abstract PREVIOUS_STEP=scan_place $(OPENROAD) -log $(SQUARE_DIR)/abstract/abstract.log flow/abstract.tcl

square-place: $(SQUARE_DIR)/reports/setup_paths.txt $(SQUARE_ABSTRACT).lef

# Square stage block: clock tree to GDS, views and sign-off
$(eval $(call step,SQUARE,cts,scan_place,flow/cts.tcl,flow/corners.tcl $(STAGE_SDC)))
$(eval $(call step,SQUARE,route,cts,flow/route.tcl,flow/corners.tcl))
$(eval $(call step,SQUARE,eco,route,flow/eco.tcl,flow/corners.tcl))
$(eval $(call step,SQUARE,final,eco,flow/final.tcl,flow/corners.tcl))

$(SQUARE_FINAL).gds: $(SQUARE_DIR)/final/final.odb

$(SQUARE_VIEWS)/grenadier_stage.lef: $(SQUARE_DIR)/final/final.odb flow/views.tcl flow/corners.tcl
	@mkdir -p $(@D)
	$(SQUARE_ENV) SDC_VIEWS=1 VIEW=abstract STEP=views PREVIOUS_STEP=final $(OPENROAD) -log $(@D)/abstract.log flow/views.tcl

# One session a corner
$(SQUARE_VIEWS)/grenadier_stage_%.lib: $(SQUARE_DIR)/final/final.odb flow/views.tcl flow/corners.tcl
	@mkdir -p $(@D)
	$(SQUARE_ENV) SDC_VIEWS=1 VIEW=$* STEP=views PREVIOUS_STEP=final $(OPENROAD) -log $(@D)/$*.log flow/views.tcl

square-cts: $(SQUARE_DIR)/cts/cts.odb
square-route: $(SQUARE_DIR)/route/route.odb
square-final: $(SQUARE_DIR)/final/final.odb
square-views: $(SQUARE_VIEWS)/grenadier_stage.lef $(foreach corner,ss tt ff,$(SQUARE_VIEWS)/grenadier_stage_$(corner).lib)

square-signoff: $(SQUARE_DIR)/final/final.odb $(SQUARE_FINAL).gds
	signoff run signoff/grenadier_stage_square.toml --out $(BUILD)/signoff/grenadier_stage_square -j 8

# Two-stage top: floorplan to placed and stitched
$(eval $(call step,TWO,floorplan,,flow/top/floorplan.tcl,$(TWO_DIR)/synth/1_2_yosys.v $(TOP_SDC) $(TWO_STAGE_LEF) $(TWO_STAGE_VIEWS) $(SQUARE_DIR)/reports/setup_paths.txt))
$(eval $(call step,TWO,macros,floorplan,flow/top/macros.tcl))
$(eval $(call step,TWO,pins,macros,flow/top/pins.tcl))
$(eval $(call step,TWO,taps,pins,flow/tapcell.tcl))
$(eval $(call step,TWO,pdn,taps,flow/top/pdn.tcl))
$(eval $(call step,TWO,scan,pdn,flow/scan.tcl))
$(eval $(call step,TWO,clock_root,scan,flow/top/clock_root.tcl))
$(eval $(call step,TWO,gplace,clock_root,flow/global_place.tcl))
$(eval $(call step,TWO,repair,gplace,flow/repair.tcl))
$(eval $(call step,TWO,dplace,repair,flow/detail_place.tcl))
$(eval $(call step,TWO,stitch,dplace,flow/scan_stitch.tcl,$(SQUARE_DIR)/stitch/stitch.odb))
$(eval $(call step,TWO,scan_repair,stitch,flow/scan_repair.tcl))
$(eval $(call step,TWO,scan_place,scan_repair,flow/detail_place.tcl))
$(eval $(call reports,TWO))

two-stage-floorplan: $(TWO_DIR)/pins/pins.odb
two-stage-place: $(TWO_DIR)/reports/setup_paths.txt

# Two-stage top: clock tree to GDS and sign-off
$(eval $(call step,TWO,cts,scan_place,flow/top/cts.tcl,$(TOP_CORNERS) $(TOP_SDC)))
$(eval $(call step,TWO,shift_hold,cts,flow/top/shift_hold.tcl,$(TOP_CORNERS) $(TOP_SDC) flow/top/lane_hold.tcl))
$(TWO_DIR)/shift_hold/shift_hold.odb: private TWO_ENV += SDC_MODE=shift
$(eval $(call step,TWO,global_route,shift_hold,flow/top/global_route.tcl,$(TOP_CORNERS)))
$(eval $(call step,TWO,route,global_route,flow/top/route.tcl,$(TOP_CORNERS)))
$(eval $(call step,TWO,eco,route,flow/top/eco.tcl,$(TOP_CORNERS) $(TOP_SDC) flow/top/extract.tcl))
$(TWO_DIR)/eco/eco.odb: private TWO_ENV += ECO_MODE=func
$(eval $(call step,TWO,eco_shift,eco,flow/top/eco.tcl,$(TOP_CORNERS) $(TOP_SDC) flow/top/lane_hold.tcl flow/top/extract.tcl))
$(TWO_DIR)/eco_shift/eco_shift.odb: private TWO_ENV += ECO_MODE=shift SDC_MODE=shift
# A last round of hold delay cells on the wires that the two ECO rounds left
$(eval $(call step,TWO,eco_hold,eco_shift,flow/top/eco.tcl,$(TOP_CORNERS) $(TOP_SDC) flow/top/lane_hold.tcl flow/top/extract.tcl))
$(TWO_DIR)/eco_hold/eco_hold.odb: private TWO_ENV += ECO_MODE=hold
$(eval $(call step,TWO,final,eco_hold,flow/final.tcl))

$(TWO_DIR)/final/final.gds: $(TWO_DIR)/final/final.odb

two-stage-cts: $(TWO_DIR)/cts/cts.odb
two-stage-global-route: $(TWO_DIR)/global_route/global_route.odb
two-stage-route: $(TWO_DIR)/route/route.odb
two-stage-final: $(TWO_DIR)/final/final.odb

two-stage-signoff: $(TWO_DIR)/final/final.odb
	signoff run signoff/grenadier_two_stage.toml --out $(BUILD)/signoff/grenadier_two_stage -j 8

# Floorplan and scan targets of the derivative's levels
.PHONY: check-two-stage-floorplan check-square-floorplan check-two-stage-top-floorplan check-two-stage-settings
check-two-stage-floorplan: check-square-floorplan check-two-stage-top-floorplan

check-square-floorplan: $(SQUARE_DIR)/scan_place/scan_place.odb
	$(call check_level,$(SQUARE_ENV),grenadier_stage_square,$(SQUARE_DIR)/scan_place/scan_place.odb,placed)

check-two-stage-top-floorplan: $(TWO_DIR)/scan_place/scan_place.odb $(SQUARE_DIR)/reports/setup_paths.txt
	$(call check_level,$(TWO_ENV),grenadier_two_stage,$(TWO_DIR)/scan_place/scan_place.odb,placed)

check-two-stage-settings: $(TWO_DIR)/pins/pins.odb
	$(call check_level,$(TWO_ENV),grenadier_two_stage,$(TWO_DIR)/pins/pins.odb,floorplan)
