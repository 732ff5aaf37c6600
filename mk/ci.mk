# Continuous integration: sign-off gates, model vectors and the stage through global placement

SIGNOFF ?= signoff
CI_STAGE_PLACED ?= build/grenadier_stage/scan_place/scan_place.odb
CI_TOP_SYNTH ?= build/grenadier/synth/1_2_yosys.v

.PHONY: ci
ci:
	$(SIGNOFF) run signoff/grenadier.toml --only lock,design,bench,coverage,mutants
	$(SIGNOFF) run signoff/grenadier_two_stage.toml --only lock,design,bench
	python3 model/check_vectors.py
	$(MAKE) full-drc-selftest
	$(MAKE) stage-place
	$(SIGNOFF) run signoff/grenadier_stage.toml --early $(CI_STAGE_PLACED)
	$(MAKE) top-synth
	$(SIGNOFF) run signoff/grenadier.toml --early $(CI_TOP_SYNTH)
	$(MAKE) ci-floorplan
