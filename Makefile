# ============================================================================
# Makefile : H2R regenerator build, test and sign-off targets
# ============================================================================

PYTHON ?= python3
SIGNOFF = signoff run

include flow/flow.mk
include flow/own_checks.mk
include flow/own_scan.mk
include flow/own_power_timing.mk

.DEFAULT_GOAL := help

.PHONY: help ci test print-ci-steps function-span function-top model-test vectors

help:
	@echo "make ci          everything that CI runs (README, Tests)"
	@echo "make vectors     regenerate tests/cases from the reference model"
	@echo "make model-test  reference model tests"
	@echo "make flow-span-place, flow-top-place, span-abstract  physical design"
	@echo "make own-checks  clock gating share, flat utilization, reset X check"
	@echo "make own-scan    scan shift and capture through every chain"
	@echo "make own-flat-timing, own-power-ratio  flat timing, idle and one-span power"

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
function-span:
	$(SIGNOFF) signoff/h2r_span.toml --only lock,design,bench --out build/ci/function-span

# The top's mutants are drawn over the whole RTL, spans included
function-top:
	$(SIGNOFF) signoff/h2r_top.toml --only lock,design,bench,mutants --out build/ci/function-top

model-test:
	$(PYTHON) -m pytest -q model/tests

vectors:
	$(PYTHON) model/generate_vectors.py --out tests/cases

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
CI_STEPS = model-test function-top function-span ci-flow ci-early ci-early-top \
           check-floorplan-bad check-ci-bad

ci: $(CI_STEPS)

print-ci-steps:
	@echo $(CI_STEPS)

test: ci
