# Build, check and sign off the dynamic queue manager.
SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
-include model/model.mk

SIGNOFF := signoff run
JOBS := 4

# FUNCTION
.PHONY: bench-dqm_slice bench-dqm reference-model
bench-dqm_slice:
	$(SIGNOFF) signoff/dqm_slice.toml -j $(JOBS) --only lock,design,bench --out build/signoff/bench-dqm_slice

bench-dqm:
	$(SIGNOFF) signoff/dqm.toml -j $(JOBS) --only lock,design,bench --out build/signoff/bench-dqm

reference-model:
	python3 model/test_dqm_model.py

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	scripts/ci_steps.sh scripts/ci_steps.txt

.PHONY: help
help:
	@echo "make ci | bench-dqm_slice | bench-dqm | reference-model | model | synth-LEVEL | place-LEVEL | groute-LEVEL"
