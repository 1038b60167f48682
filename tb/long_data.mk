# ============================================================================
# long_data.mk : long data run on RTL against the reference model
# ============================================================================

LONG_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
LONG_BUILD   := $(LONG_ROOT)/build/long_data
LONG_PYTHON  ?= python3
LONG_TIMEOUT ?= 1800
LONG_CASES   ?= data long
LONG_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Model limit on the data-mode slicer error, and the fewest data decisions
# a trace must hold (H2R Span Reference Model Datasheet, section 5)
LONG_ERROR_LIMIT  ?= 600
LONG_DATA_SYMBOLS ?= 10000

LONG_SOURCES = $(shell $(LONG_PYTHON) -c "import json; d = json.load(open('$(LONG_ROOT)/design.json')); \
                 print(' '.join(d['files'] + d['bench']['files']))")
LONG_SRAMS   = $(LONG_KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(LONG_KIT)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               $(LONG_KIT)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(LONG_KIT)/RM_IHPSG13_2P_256x16_c2_bm_bist.v
LONG_REPLAY  = $(LONG_PYTHON) $(LONG_ROOT)/model/replay_probe.py --receiver

.PHONY: long-data long-data-build long-data-bad

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The sign-off bench plus the span probe, bound into both spans
long-data-build:
	mkdir -p $(LONG_BUILD)
	cd $(LONG_ROOT) && verilator --binary --timing -O1 -j 2 --x-initial unique --x-assign unique \
	  --timescale 1ns/1ps -Itb -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style --top-module h2r_tb \
	  --Mdir $(LONG_BUILD)/obj -o h2r_long \
	  tb/kit_models.sv $(LONG_SRAMS) $(LONG_SOURCES) tb/span_probe.sv \
	  > $(LONG_BUILD)/build.log 2>&1 || { tail -40 $(LONG_BUILD)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Both cases run side by side, one thread each. A run passes only on a last
# line of BENCH PASS, and every span trace must replay exactly.
long-data: long-data-build
	cd $(LONG_ROOT) && for name in $(LONG_CASES); do \
	  ( start=$$(date +%s); \
	    timeout $(LONG_TIMEOUT) $(LONG_BUILD)/obj/h2r_long +test=long_data +case=$$name \
	      +probe=$(LONG_BUILD)/$$name +period_ns=8.6296 > $(LONG_BUILD)/$$name.log 2>&1; \
	    echo "status $$? wall $$(( $$(date +%s) - start )) s" >> $(LONG_BUILD)/$$name.log ) & \
	done; wait
	@failed=""; \
	for name in $(LONG_CASES); do \
	  log=$(LONG_BUILD)/$$name.log; \
	  grep "FIGURE\|^status\|BENCH" $$log | sed "s/^/$$name: /"; \
	  if grep -q "BENCH FAIL" $$log || [ "$$(grep -v '^- \|^status' $$log | tail -1)" != "BENCH PASS" ]; then \
	    failed="$$failed $$name"; \
	  fi; \
	  for span in a b; do \
	    $(LONG_REPLAY) --error-limit $(LONG_ERROR_LIMIT) --data-symbols $(LONG_DATA_SYMBOLS) \
	      $(LONG_BUILD)/$${name}_$$span.txt > $(LONG_BUILD)/$${name}_$$span.replay 2>&1 \
	      || failed="$$failed $$name/$$span"; \
	    cat $(LONG_BUILD)/$${name}_$$span.replay; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "long-data: failed:$$failed"; exit 1; fi; \
	echo "long-data: every run and replay passed"

# ----------------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------------
# A span B trace with faults put in by its generator must not replay
long-data-bad:
	mkdir -p $(LONG_BUILD)
	$(LONG_REPLAY) --error-limit $(LONG_ERROR_LIMIT) $(LONG_ROOT)/tests/cases/long_data_bad/trace_b.txt \
	  > $(LONG_BUILD)/bad.replay 2>&1; status=$$?; cat $(LONG_BUILD)/bad.replay; \
	if [ $$status -eq 0 ] || ! grep -q "REPLAY MISMATCH" $(LONG_BUILD)/bad.replay; then \
	  echo "long-data-bad: the bad trace was not rejected by a mismatch"; exit 1; \
	fi; \
	echo "long-data-bad: the bad trace was rejected"
