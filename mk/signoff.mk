# Whole sign-off from a clean checkout: release 1.0 and the two-stage derivative, each level to GDS, sign-off at
# each level, the project's own checks and the hand-off views

# The top's back end reads the routed stage block and its views of every corner, so they are built ahead of it
ROUTED_STAGE = TOP_STAGE_LEF=$(STAGE_VIEWS)/grenadier_stage.lef TOP_STAGE_LIB=$(STAGE_VIEWS)/grenadier_stage_ss.lib
SIGNOFF_STEPS := stage-signoff stage-views top-signoff scan-shift xcheck figures handoff
TWO_STAGE_SIGNOFF_STEPS := square-signoff square-views two-stage-signoff two-stage-scan-shift two-stage-xcheck \
  two-stage-scan-in-cone two-stage-figures handoff-two-stage
SIGNOFF_LOGS := $(BUILD)/signoff_logs

.PHONY: signoff signoff-one-stage signoff-two-stage scan-shift xcheck

# Every step runs whatever the earlier ones gave, and a target fails if any of its steps failed.
signoff-one-stage:
	@status=0; \
	$(foreach step,$(SIGNOFF_STEPS),echo "== $(step)"; $(MAKE) --no-print-directory $(ROUTED_STAGE) $(step) || status=1;) \
	exit $$status

signoff-two-stage:
	@status=0; \
	$(foreach step,$(TWO_STAGE_SIGNOFF_STEPS),echo "== $(step)"; $(MAKE) --no-print-directory $(step) || status=1;) \
	exit $$status

# Both releases side by side, each in its own make with its own log. They share only the stage block's
# synthesis, which comes first.
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory stage-synth
	@$(MAKE) --no-print-directory signoff-one-stage > $(SIGNOFF_LOGS)/one_stage.log 2>&1 & one=$$!; \
	$(MAKE) --no-print-directory signoff-two-stage > $(SIGNOFF_LOGS)/two_stage.log 2>&1 & two=$$!; \
	wait $$one; one_status=$$?; wait $$two; two_status=$$?; \
	grep -h -e '^== ' -e '^SIGNOFF ' -e 'MET$$' -e 'MISSED$$' -e '^PASS scan' -e '^FAIL' $(SIGNOFF_LOGS)/one_stage.log; \
	echo "release 1.0 exit $$one_status, log $(SIGNOFF_LOGS)/one_stage.log"; \
	grep -h -e '^== ' -e '^SIGNOFF ' -e 'MET$$' -e 'MISSED$$' -e '^PASS scan' -e '^FAIL' $(SIGNOFF_LOGS)/two_stage.log; \
	echo "two-stage derivative exit $$two_status, log $(SIGNOFF_LOGS)/two_stage.log"; \
	[ $$one_status -eq 0 ] && [ $$two_status -eq 0 ]

# Scan shift through every chain of each level's final database
scan-shift: $(STAGE_DIR)/final/final.odb $(TOP_DIR)/final/final.odb
	SCAN_WORK=$(BUILD)/scan/final/grenadier_stage tests/scan/run.sh grenadier_stage $(STAGE_DIR)/final/final.odb
	SCAN_WORK=$(BUILD)/scan/final/grenadier tests/scan/run.sh grenadier $(TOP_DIR)/final/final.odb $(STAGE_DIR)/final/final.odb

# No control output unknown after reset, on the final netlists
xcheck: $(STAGE_DIR)/final/final.v $(TOP_DIR)/final/final.v
	XCHECK_WORK=$(BUILD)/scan/xcheck_final tests/xcheck/run.sh $(TOP_DIR)/final/final.v $(STAGE_DIR)/final/final.v

include mk/handoff.mk

# Layout pictures of both routed levels for runs/figures, drawn by flow/routed_image.py from the final GDS
.PHONY: layout-pictures
layout-pictures: $(STAGE_FINAL).gds $(TOP_DIR)/final/final.gds
	timeout 10m $(PYTHON_EXE) flow/routed_image.py $(STAGE_FINAL).gds runs/figures/grenadier_stage_routed.png
	timeout 10m $(PYTHON_EXE) flow/routed_image.py $(TOP_DIR)/final/final.gds runs/figures/grenadier_routed.png
