# ============================================================================
# Makefile : H2R regenerator build, test and sign-off targets
# ============================================================================

PYTHON ?= python3
SIGNOFF = signoff run

include flow/flow.mk
include flow/own_checks.mk
include flow/own_scan.mk
include flow/own_power_timing.mk
include flow/own_antenna.mk
include flow/handoff.mk
include tb/long_data.mk

.DEFAULT_GOAL := help

.PHONY: help ci test print-ci-steps function-span function-top model-test vectors
.PHONY: signoff signoff-span signoff-top

help:
	@echo "make ci          everything that CI runs (README, Tests)"
	@echo "make vectors     regenerate tests/cases from the reference model"
	@echo "make model-test  reference model tests"
	@echo "make flow-span-place, flow-top-place, span-abstract  physical design"
	@echo "make own-checks  clock gating share, flat utilization, reset X check"
	@echo "make own-scan    scan shift and capture through every chain"
	@echo "make own-flat-timing, own-power-ratio  flat timing, idle and one-span power"
	@echo "make own-antenna  strict antenna deck on the chip GDS, across the span's edge"
	@echo "make own-netlist-runs  data and BIST runs on the final netlists (after own-power-ratio)"
	@echo "make long-data   long data run on RTL, replayed through the model (outside CI)"
	@echo "make signoff     both levels to GDS, then signoff and the own checks on them"
	@echo "make handoff     GDS, LEF, Liberty, netlists, SPEF and SDC with a manifest"

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
function-span:
	$(SIGNOFF) signoff/h2r_span.toml --only lock,design,bench --out build/ci/function-span

# The top's coverage and mutants are drawn over the whole RTL, spans included
function-top:
	$(SIGNOFF) signoff/h2r_top.toml --only lock,design,bench,coverage,mutants --out build/ci/function-top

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

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level is built from the committed files up to its GDS and views, then
# the sign-off command runs on each level and the project's own checks on the
# final databases, each step as soon as what it reads exists
# (flow/scripts/signoff_all.sh, logs in build/signoff-all). Every step runs
# even when an earlier one failed; the target fails when any did, and names
# them.
FINAL_SPAN = build/flow/h2r_span/results/ihp-sg13g2/h2r_span/base/6_final.odb
FINAL_TOP  = build/flow/h2r_top/results/ihp-sg13g2/h2r_top/base/6_final.odb
SIGNOFF_JOBS ?= 8
# SIGNOFF_FLAGS=--release gives the release bars, with nothing open
SIGNOFF_FLAGS ?=

signoff:
	bash flow/scripts/signoff_all.sh build/signoff-all $(MAKE) -k --no-print-directory \
	  OWN_SPAN_DB=$(abspath $(FINAL_SPAN)) OWN_TOP_DB=$(abspath $(FINAL_TOP))

signoff-span: span-abstract
	$(SIGNOFF) signoff/h2r_span.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/h2r_span

signoff-top: top-fill
	$(SIGNOFF) signoff/h2r_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/h2r_top
