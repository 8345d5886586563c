PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/srif.toml

.PHONY: help model-test cases cases-check unit xcheck check-bench early ci

help:
	@echo "model-test cases cases-check unit xcheck check-bench eco-bench synth floorplan place ci-flow early ci levels signoff handoff"

# MODEL AND CASES
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

cases-check: cases
	git diff --exit-code -- tests/cases

# OWN TESTS
unit:
	bash tests/unit/run_fp.sh
	bash tests/unit/regs/run.sh

xcheck:
	bash scripts/xcheck.sh

# SIGN-OFF
check-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

early: build/srif/global_place.odb
	$(SIGNOFF) run $(CONFIG) --early $< --out build/signoff/early

ci: model-test cases-check unit eco-unit xcheck eco-own-xcheck check-bench eco-bench ci-flow early

include flow/flow.mk
-include flow/back.mk
-include flow/vt.mk
-include flow/eco_src.mk
-include flow/srif_eco.mk
-include flow/release.mk
include flow/picture.mk
include flow/handoff.mk
