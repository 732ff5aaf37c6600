# Whole sign-off from a clean checkout: both levels to GDS, sign-off at each level, the project's own checks and the
# hand-off views

# The top's back end reads the routed stage block
ROUTED_STAGE = TOP_STAGE_LEF=$(STAGE_VIEWS)/grenadier_stage.lef TOP_STAGE_LIB=$(STAGE_VIEWS)/grenadier_stage_ss.lib
HANDOFF_DIR := $(BUILD)/handoff
SIGNOFF_STEPS := stage-signoff top-signoff scan-shift xcheck figures handoff

.PHONY: signoff scan-shift xcheck handoff

# Every step runs whatever the earlier ones gave, and the target fails if any of them failed.
signoff:
	@status=0; \
	$(foreach step,$(SIGNOFF_STEPS),echo "== $(step)"; $(MAKE) --no-print-directory $(ROUTED_STAGE) $(step) || status=1;) \
	exit $$status

# Scan shift through every chain of each level's final database
scan-shift: $(STAGE_DIR)/final/final.odb $(TOP_DIR)/final/final.odb
	SCAN_WORK=$(BUILD)/scan/final/grenadier_stage tests/scan/run.sh grenadier_stage $(STAGE_DIR)/final/final.odb
	SCAN_WORK=$(BUILD)/scan/final/grenadier tests/scan/run.sh grenadier $(TOP_DIR)/final/final.odb $(STAGE_DIR)/final/final.odb

# No control output unknown after reset, on the final netlists
xcheck: $(STAGE_DIR)/final/final.v $(TOP_DIR)/final/final.v
	XCHECK_WORK=$(BUILD)/scan/xcheck_final tests/xcheck/run.sh $(TOP_DIR)/final/final.v $(STAGE_DIR)/final/final.v

# GDS, abstract LEF, Liberty and SPEF of each corner, netlist and SDC of each level
HANDOFF_STAGE := $(HANDOFF_DIR)/grenadier_stage
HANDOFF_TOP := $(HANDOFF_DIR)/grenadier
handoff: stage-views top-views
	@mkdir -p $(HANDOFF_STAGE) $(HANDOFF_TOP)
	cp $(STAGE_FINAL).gds $(HANDOFF_STAGE)/grenadier_stage.gds
	cp $(STAGE_FINAL).v $(HANDOFF_STAGE)/grenadier_stage.v
	cp $(STAGE_VIEWS)/grenadier_stage.lef $(STAGE_VIEWS)/grenadier_stage_*.lib $(STAGE_VIEWS)/grenadier_stage_*.spef \
	  $(HANDOFF_STAGE)/
	cp $(STAGE_SDC) $(HANDOFF_STAGE)/grenadier_stage.sdc
	cp $(TOP_DIR)/final/final.gds $(HANDOFF_TOP)/grenadier.gds
	cp $(TOP_DIR)/final/final.v $(HANDOFF_TOP)/grenadier.v
	cp $(TOP_VIEWS)/grenadier.lef $(TOP_VIEWS)/grenadier_*.lib $(TOP_VIEWS)/grenadier_*.spef $(HANDOFF_TOP)/
	cp $(TOP_SDC) $(HANDOFF_TOP)/grenadier.sdc
	@ls -l $(HANDOFF_STAGE) $(HANDOFF_TOP)

# Layout pictures of both routed levels for runs/figures, drawn by flow/routed_image.py from the final GDS
.PHONY: layout-pictures
layout-pictures: $(STAGE_FINAL).gds $(TOP_DIR)/final/final.gds
	timeout 10m $(PYTHON_EXE) flow/routed_image.py $(STAGE_FINAL).gds runs/figures/grenadier_stage_routed.png
	timeout 10m $(PYTHON_EXE) flow/routed_image.py $(TOP_DIR)/final/final.gds runs/figures/grenadier_routed.png
