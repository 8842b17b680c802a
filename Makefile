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

# The top bench's lost-slot cases, which signoff's twelve runs leave out
.PHONY: wait-slots
wait-slots:
	scripts/wait_slots.sh

# SIGN-OFF
# Every level from synthesis to GDS, the signoff command at each, then the project's own checks.
# Each step runs even when one before it failed, and the summary lists the failures.
.PHONY: signoff
signoff:
	STEP_LOGS=build/signoff/steps scripts/ci_steps.sh scripts/signoff_steps.txt

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	scripts/ci_steps.sh scripts/ci_steps.txt

.PHONY: help
help:
	@echo "make ci | signoff | bench-dqm_slice | bench-dqm | wait-slots | reference-model | model | synth-LEVEL | place-LEVEL | groute-LEVEL"
