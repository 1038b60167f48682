# ============================================================================
# own_checks.mk : clock gating, flat utilization and reset X checks
# ============================================================================

OWN_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
OWN_BUILD    := $(OWN_ROOT)/build/own_checks
OWN_CASES    := $(OWN_ROOT)/tests/cases/own_checks
OWN_PYTHON   ?= python3
OWN_OPENROAD ?= $(shell command -v openroad)
OWN_FLOW     := $(OWN_ROOT)/build/flow

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
OWN_SPAN_NETLIST ?= $(OWN_FLOW)/h2r_span/results/ihp-sg13g2/h2r_span/base/1_2_yosys.v
OWN_TOP_NETLIST  ?= $(OWN_FLOW)/h2r_top/results/ihp-sg13g2/h2r_top/base/1_2_yosys.v
OWN_SPAN_DB      ?= $(OWN_FLOW)/h2r_span/results/ihp-sg13g2/h2r_span/base/3_place.odb
OWN_TOP_DB       ?= $(OWN_FLOW)/h2r_top/results/ihp-sg13g2/h2r_top/base/3_place.odb
OWN_BAND         ?= 52 53

CLOCK_GATE_SHARE = $(OWN_PYTHON) $(OWN_ROOT)/scripts/clock_gate_share.py
FLAT_UTILIZATION = $(OWN_OPENROAD) -python -no_splash -exit -threads 1 $(OWN_ROOT)/scripts/flat_utilization.py
RESET_XCHECK     = $(OWN_PYTHON) $(OWN_ROOT)/scripts/reset_xcheck/run_xcheck.py

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: own-checks own-clock-gates own-utilization own-reset-xcheck own-checks-bad

own-checks: own-clock-gates own-utilization own-reset-xcheck

own-clock-gates:
	mkdir -p $(OWN_BUILD)
	$(CLOCK_GATE_SHARE) --span $(OWN_SPAN_NETLIST) --top $(OWN_TOP_NETLIST) \
	  > $(OWN_BUILD)/clock_gates.log 2>&1; status=$$?; cat $(OWN_BUILD)/clock_gates.log; exit $$status

own-utilization:
	mkdir -p $(OWN_BUILD)
	$(FLAT_UTILIZATION) --span-db $(OWN_SPAN_DB) --top-db $(OWN_TOP_DB) --band $(OWN_BAND) \
	  > $(OWN_BUILD)/utilization.log 2>&1; status=$$?; \
	  grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^license' $(OWN_BUILD)/utilization.log; exit $$status

own-reset-xcheck:
	$(RESET_XCHECK) --out $(OWN_BUILD)/reset_xcheck

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Each check must fail on its bad case: a pass here means the check has gone blind
own-checks-bad:
	mkdir -p $(OWN_BUILD)/bad
	@blind=0; \
	if $(CLOCK_GATE_SHARE) --span $(OWN_CASES)/clock_gates_bad/span.v \
	    --top $(OWN_CASES)/clock_gates_bad/top.v > $(OWN_BUILD)/bad/clock_gates.log 2>&1; then \
	  echo "own-checks-bad: clock_gate_share passed its bad case"; blind=1; \
	else echo "own-checks-bad: clock_gate_share failed as expected: $$(tail -1 $(OWN_BUILD)/bad/clock_gates.log)"; fi; \
	if $(FLAT_UTILIZATION) --span-def $(OWN_CASES)/utilization_bad/span.def \
	    --top-def $(OWN_CASES)/utilization_bad/top.def --lef $(OWN_CASES)/utilization_bad/h2r_span.lef \
	    > $(OWN_BUILD)/bad/utilization.log 2>&1; then \
	  echo "own-checks-bad: flat_utilization passed its bad case"; blind=1; \
	else echo "own-checks-bad: flat_utilization failed as expected: $$(tail -1 $(OWN_BUILD)/bad/utilization.log)"; fi; \
	if $(RESET_XCHECK) --no-reset --out $(OWN_BUILD)/bad/reset_xcheck > $(OWN_BUILD)/bad/reset_xcheck.log 2>&1; then \
	  echo "own-checks-bad: reset_xcheck passed its bad case"; blind=1; \
	else echo "own-checks-bad: reset_xcheck failed as expected: $$(tail -1 $(OWN_BUILD)/bad/reset_xcheck.log)"; fi; \
	exit $$blind
