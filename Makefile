# Grenadier-SSBI implementation flow

NUM_CORES := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := $(CURDIR)/build
STEP_TIMEOUT := 3h

OPENROAD := timeout $(STEP_TIMEOUT) openroad -no_init -no_splash -threads $(NUM_CORES) -exit
PYTHON_EXE ?= python3

# Each level reads the files of its own hierarchy, so a change elsewhere in
# rtl/ leaves its synthesis alone.
STAGE_RTL := $(shell $(PYTHON_EXE) flow/rtl_files.py rtl grenadier_stage)
TOP_RTL := $(shell $(PYTHON_EXE) flow/rtl_files.py rtl grenadier)
STAGE_SDC ?= $(CURDIR)/constraints/grenadier_stage.sdc
TOP_SDC ?= $(CURDIR)/constraints/grenadier.sdc

STAGE_DIR := $(BUILD)/grenadier_stage
TOP_DIR := $(BUILD)/grenadier

.PHONY: all stage-synth stage-floorplan stage-stitch stage-place top-synth top-floorplan top-stitch top-place check-floorplan
all: top-place

# Synthesis
# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line: DFFHQx4 has no scan twin, and SLVT is left for timing repair.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL

# $(1) flow folder, $(2) level folder
define orfs_synth
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
  RESULTS_DIR=$(2)/synth LOG_DIR=$(2)/synth/logs REPORTS_DIR=$(2)/synth/reports \
  OBJECTS_DIR=$(2)/synth/objects WORK_HOME=$(2)/synth \
  DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
  STAGE_VERILOG_FILES="$(STAGE_RTL)" TOP_VERILOG_FILES="$(TOP_RTL)" \
  STAGE_SDC_FILE=$(STAGE_SDC) TOP_SDC_FILE=$(TOP_SDC) \
  $(2)/synth/1_2_yosys.v
endef

$(STAGE_DIR)/synth/1_2_yosys.v: $(STAGE_RTL) flow/stage/config.mk $(STAGE_SDC)
	TMPDIR=/tmp $(call orfs_synth,stage,$(STAGE_DIR))

$(TOP_DIR)/synth/1_2_yosys.v: $(TOP_RTL) flow/top/config.mk $(TOP_SDC)
	TMPDIR=/tmp $(call orfs_synth,top,$(TOP_DIR))

stage-synth: $(STAGE_DIR)/synth/1_2_yosys.v
top-synth: $(TOP_DIR)/synth/1_2_yosys.v

# Steps after synthesis
# Each step reads the database of the step before it and writes its own, so
# a run restarts from the step that changed. Stitching after detailed
# placement adds scan links, some long enough to break the slew limit, and
# scan ports without their buffers, so a second repair and legalization
# follow it.
COMMON_ENV = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR)

STAGE_SETTINGS := flow/stage/settings.tcl
TOP_SETTINGS := flow/top/settings.tcl

STAGE_ENV = $(COMMON_ENV) DESIGN=grenadier_stage LEVEL_DIR=$(STAGE_DIR) \
  SETTINGS=$(CURDIR)/$(STAGE_SETTINGS) SDC_FILE=$(STAGE_SDC) \
  NETLIST=$(STAGE_DIR)/synth/1_2_yosys.v

STAGE_ABSTRACT := $(STAGE_DIR)/abstract/grenadier_stage
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)
STAGE_LEFS := $(KIT_LEFS)
# The top reads the stage through the placed block's abstract until the stage is routed; the back-end run
# of the top passes the routed views: TOP_STAGE_LEF=$(STAGE_DIR)/views/grenadier_stage.lef
# TOP_STAGE_LIB=$(STAGE_DIR)/views/grenadier_stage_ss.lib
TOP_STAGE_LEF ?= $(STAGE_ABSTRACT).lef
TOP_STAGE_LIB ?= $(STAGE_ABSTRACT).lib
TOP_LEFS := $(KIT_LEFS) $(TOP_STAGE_LEF)
TOP_ENV = $(COMMON_ENV) DESIGN=grenadier LEVEL_DIR=$(TOP_DIR) \
  SETTINGS=$(CURDIR)/$(TOP_SETTINGS) SDC_FILE=$(TOP_SDC) \
  NETLIST=$(TOP_DIR)/synth/1_2_yosys.v \
  EXTRA_LEF=$(TOP_STAGE_LEF) EXTRA_LIBERTY=$(TOP_STAGE_LIB) \
  STAGE_UTILIZATION=$(STAGE_DIR)/reports/utilization.txt

# $(1) level prefix, $(2) step, $(3) step before, $(4) script, $(5) more inputs
define step
$$($(1)_DIR)/$(2)/$(2).odb: $(if $(3),$$($(1)_DIR)/$(3)/$(3).odb) $(4) flow/load.tcl $$($(1)_SETTINGS) $(5)
	@mkdir -p $$(@D)
	$$($(1)_ENV) STEP=$(2) PREVIOUS_STEP=$(3) $$(OPENROAD) -log $$(@D)/$(2).log $(4)
endef

$(eval $(call step,STAGE,floorplan,,flow/stage/floorplan.tcl,$(STAGE_DIR)/synth/1_2_yosys.v $(STAGE_SDC)))
$(eval $(call step,STAGE,macros,floorplan,flow/stage/macros.tcl))
$(eval $(call step,STAGE,pins,macros,flow/stage/pins.tcl))
$(eval $(call step,STAGE,taps,pins,flow/tapcell.tcl))
$(eval $(call step,STAGE,pdn,taps,flow/stage/pdn.tcl))
$(eval $(call step,STAGE,scan,pdn,flow/scan.tcl))
$(eval $(call step,STAGE,gplace,scan,flow/global_place.tcl))
$(eval $(call step,STAGE,repair,gplace,flow/repair.tcl))
$(eval $(call step,STAGE,dplace,repair,flow/detail_place.tcl))
$(eval $(call step,STAGE,stitch,dplace,flow/scan_stitch.tcl))
$(eval $(call step,STAGE,scan_repair,stitch,flow/scan_repair.tcl))
$(eval $(call step,STAGE,scan_place,scan_repair,flow/detail_place.tcl))

# The top's outline is sized from the stage block's placement report
$(eval $(call step,TOP,floorplan,,flow/top/floorplan.tcl,$(TOP_DIR)/synth/1_2_yosys.v $(TOP_SDC) $(TOP_STAGE_LEF) $(STAGE_DIR)/reports/setup_paths.txt))
$(eval $(call step,TOP,macros,floorplan,flow/top/macros.tcl))
$(eval $(call step,TOP,pins,macros,flow/top/pins.tcl))
$(eval $(call step,TOP,taps,pins,flow/tapcell.tcl))
$(eval $(call step,TOP,pdn,taps,flow/top/pdn.tcl))
$(eval $(call step,TOP,scan,pdn,flow/scan.tcl))
$(eval $(call step,TOP,clock_root,scan,flow/top/clock_root.tcl))
$(eval $(call step,TOP,gplace,clock_root,flow/global_place.tcl))
$(eval $(call step,TOP,repair,gplace,flow/repair.tcl))
$(eval $(call step,TOP,dplace,repair,flow/detail_place.tcl))
$(eval $(call step,TOP,stitch,dplace,flow/scan_stitch.tcl,$(STAGE_DIR)/stitch/stitch.odb))
$(eval $(call step,TOP,scan_repair,stitch,flow/scan_repair.tcl))
$(eval $(call step,TOP,scan_place,scan_repair,flow/detail_place.tcl))

# Placed and stitched reports and layout picture
# $(1) level prefix
define reports
$$($(1)_DIR)/reports/setup_paths.txt: $$($(1)_DIR)/scan_place/scan_place.odb flow/report.tcl flow/image.py
	@mkdir -p $$(@D)
	$$($(1)_ENV) STEP=report PREVIOUS_STEP=scan_place $$(OPENROAD) -log $$($(1)_DIR)/reports/report.log flow/report.tcl
	timeout 10m $$(PYTHON_EXE) flow/image.py $$($(1)_DIR)/report/placed.def $$($(1)_DIR)/reports/layout.png $$($(1)_LEFS)
endef
$(eval $(call reports,STAGE))
$(eval $(call reports,TOP))

# Stage views for the top: abstract LEF and slow-corner Liberty of the placed
# and stitched block
$(STAGE_ABSTRACT).lef: $(STAGE_DIR)/scan_place/scan_place.odb $(STAGE_DIR)/reports/setup_paths.txt flow/abstract.tcl
	@mkdir -p $(@D)
	$(STAGE_ENV) SDC_VIEWS=1 STEP=abstract PREVIOUS_STEP=scan_place $(OPENROAD) -log $(STAGE_DIR)/abstract/abstract.log flow/abstract.tcl

stage-floorplan: $(STAGE_DIR)/scan/scan.odb
stage-stitch: $(STAGE_DIR)/scan_place/scan_place.odb
stage-place: $(STAGE_DIR)/reports/setup_paths.txt $(STAGE_ABSTRACT).lef
top-floorplan: $(TOP_DIR)/pins/pins.odb
top-stitch: $(TOP_DIR)/scan_place/scan_place.odb
top-place: $(TOP_DIR)/reports/setup_paths.txt

# Floorplan and scan targets
# check-floorplan holds both placed and stitched levels to them. ci-floorplan
# needs only the stage placed: the top is held at its pins step, before any
# cell is placed, so its chains and keep-outs are left to check-floorplan.
# $(1) level environment, $(2) level, $(3) database, $(4) scope
define check_level
$(1) LEVEL=$(2) CHECK_DB=$(3) CHECK_SCOPE=$(4) $(OPENROAD) -log $(dir $(3))check_floorplan.log flow/check_floorplan.tcl
endef

.PHONY: check-stage-floorplan check-top-floorplan check-top-settings ci-floorplan
check-floorplan: check-stage-floorplan check-top-floorplan
ci-floorplan: check-stage-floorplan check-top-settings

check-stage-floorplan: $(STAGE_DIR)/scan_place/scan_place.odb
	$(call check_level,$(STAGE_ENV),grenadier_stage,$(STAGE_DIR)/scan_place/scan_place.odb,placed)

check-top-floorplan: $(TOP_DIR)/scan_place/scan_place.odb $(STAGE_DIR)/reports/setup_paths.txt
	$(call check_level,$(TOP_ENV),grenadier,$(TOP_DIR)/scan_place/scan_place.odb,placed)

check-top-settings: $(TOP_DIR)/pins/pins.odb
	$(call check_level,$(TOP_ENV),grenadier,$(TOP_DIR)/pins/pins.odb,floorplan)

include mk/ci.mk
include mk/figures.mk
include mk/backend.mk
include mk/backend_top.mk
include mk/two_stage.mk
include mk/signoff.mk
