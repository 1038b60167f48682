# ============================================================================
# fill.mk : density fill of the top's final GDS
# ============================================================================

FILL_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FILL_SCRIPT  := $(FILL_ROOT)/flow/scripts/top_fill.py
FILL_THREADS ?= 8
KLAYOUT      ?= klayout

# Targets and prerequisites are expanded as the file is read, so include it
# after TOP_RESULTS is set
TOP_FILLED   = $(TOP_RESULTS)/6_final_filled.gds
TOP_FILL_LOG = $(TOP_RESULTS)/6_final_filled.log

.PHONY: top-fill

top-fill: $(TOP_FILLED)

$(TOP_FILLED): $(TOP_RESULTS)/6_final.gds $(FILL_SCRIPT)
	$(KLAYOUT) -b -r $(FILL_SCRIPT) -rd input=$< -rd output=$@ -rd threads=$(FILL_THREADS) \
	  > $(TOP_FILL_LOG) 2>&1; status=$$?; cat $(TOP_FILL_LOG); exit $$status
