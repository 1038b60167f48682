# ============================================================================
# own_scan.mk : scan shift and capture simulation of every chain
# ============================================================================

SCAN_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SCAN_BUILD  := $(SCAN_ROOT)/build/scan_sim
SCAN_CASES  := $(SCAN_ROOT)/tests/cases/own_checks/scan_bad
SCAN_PYTHON ?= python3
SCAN_JOBS   ?= 2
SCAN_SIM     = $(SCAN_PYTHON) $(SCAN_ROOT)/scripts/scan_sim/run_scan_sim.py --jobs $(SCAN_JOBS)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
SCAN_SPAN_RESULTS ?= $(SCAN_ROOT)/build/flow/h2r_span/results/ihp-sg13g2/h2r_span/base
SCAN_TOP_RESULTS  ?= $(SCAN_ROOT)/build/flow/h2r_top/results/ihp-sg13g2/h2r_top/base
SCAN_SPAN_DB      ?= $(SCAN_SPAN_RESULTS)/6_final.odb
SCAN_TOP_DB       ?= $(SCAN_TOP_RESULTS)/6_final.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: own-scan own-scan-span own-scan-top own-scan-bad

own-scan: own-scan-span own-scan-top

own-scan-span:
	mkdir -p $(SCAN_BUILD)/span
	$(SCAN_SIM) --level span --span-db $(SCAN_SPAN_DB) --out $(SCAN_BUILD)/span \
	  > $(SCAN_BUILD)/span.log 2>&1; status=$$?; cat $(SCAN_BUILD)/span.log; exit $$status

# Both spans carry the span's own netlist, so that the top's chains run
# through them
own-scan-top:
	mkdir -p $(SCAN_BUILD)/top
	$(SCAN_SIM) --level top --span-db $(SCAN_SPAN_DB) --top-db $(SCAN_TOP_DB) --out $(SCAN_BUILD)/top \
	  > $(SCAN_BUILD)/top.log 2>&1; status=$$?; cat $(SCAN_BUILD)/top.log; exit $$status

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# The good twin must pass and every defect must fail: otherwise the check
# has gone blind. The tester cases run the good twin with a faulty scan
# procedure, and only the scan_en assertion may fail them.
SCAN_BAD_CASES   = broken_chain reset_in_shift floating_input
SCAN_BAD_TESTERS = late_scan_en

own-scan-bad:
	mkdir -p $(SCAN_BUILD)/bad
	@blind=0; \
	if $(SCAN_SIM) --level span --span-netlist $(SCAN_CASES)/good.v --margin 16 \
	    --out $(SCAN_BUILD)/bad/good > $(SCAN_BUILD)/bad/good.log 2>&1; then \
	  echo "own-scan-bad: good passed as expected"; \
	else echo "own-scan-bad: good failed: $$(tail -1 $(SCAN_BUILD)/bad/good.log)"; blind=1; fi; \
	for case in $(SCAN_BAD_CASES); do \
	  if $(SCAN_SIM) --level span --span-netlist $(SCAN_CASES)/$$case.v --margin 16 \
	      --out $(SCAN_BUILD)/bad/$$case > $(SCAN_BUILD)/bad/$$case.log 2>&1; then \
	    echo "own-scan-bad: $$case passed"; blind=1; \
	  else \
	    echo "own-scan-bad: $$case failed as expected: $$(grep -h 'FAIL' $(SCAN_BUILD)/bad/$$case.log | head -1)"; \
	  fi; \
	done; \
	for case in $(SCAN_BAD_TESTERS); do \
	  if $(SCAN_SIM) --level span --span-netlist $(SCAN_CASES)/good.v --margin 16 \
	      --tester $(SCAN_CASES)/$$case.tester --out $(SCAN_BUILD)/bad/$$case > $(SCAN_BUILD)/bad/$$case.log 2>&1; then \
	    echo "own-scan-bad: $$case passed"; blind=1; \
	  elif grep -q 'FAIL scan_en assertion' $(SCAN_BUILD)/bad/$$case.log; then \
	    echo "own-scan-bad: $$case failed as expected: $$(grep -h 'FAIL' $(SCAN_BUILD)/bad/$$case.log | head -1)"; \
	  else \
	    echo "own-scan-bad: $$case failed without the assertion: $$(tail -1 $(SCAN_BUILD)/bad/$$case.log)"; blind=1; \
	  fi; \
	done; \
	exit $$blind
