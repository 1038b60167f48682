# ============================================================================
# own_antenna.mk : strict antenna check of the chip GDS
# ============================================================================

ANT_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ANT_BUILD  ?= $(ANT_ROOT)/build/own_checks/antenna
ANT_CASES  := $(ANT_ROOT)/tests/cases/own_checks/antenna_bad
ANT_PYTHON ?= $(or $(PYTHON_EXE),python3)
ANT_KIT_DECK ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc

# ----------------------------------------------------------------------------
# Inputs, the chip's final GDS and the netlists that name a marker's net
# ----------------------------------------------------------------------------
ANTENNA_GDS          ?= $(ANT_ROOT)/build/flow/h2r_top/results/ihp-sg13g2/h2r_top/base/6_final.gds
ANTENNA_TOP_NETLIST  ?= $(dir $(ANTENNA_GDS))6_final.v
ANTENNA_SPAN_NETLIST ?= $(ANT_ROOT)/build/flow/h2r_span/results/ihp-sg13g2/h2r_span/base/6_final.v
# Run 48's GDS took over 5,400 s with two threads beside other runs; it
# stopped in the last layer (TopMetal2)
ANTENNA_TIMEOUT      ?= 10800
ANTENNA_THREADS      ?= 4

ANTENNA_CHECK = $(ANT_PYTHON) $(ANT_ROOT)/scripts/antenna/antenna_check.py \
                --kit-deck $(ANT_KIT_DECK) --threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT)

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
.PHONY: own-antenna own-antenna-bad

own-antenna:
	mkdir -p $(ANT_BUILD)
	$(ANTENNA_CHECK) --gds $(ANTENNA_GDS) --top-cell h2r_top --out $(ANT_BUILD) \
	  --top-netlist $(ANTENNA_TOP_NETLIST) --span-netlist $(ANTENNA_SPAN_NETLIST) \
	  > $(ANT_BUILD)/antenna_check.log 2>&1; status=$$?; cat $(ANT_BUILD)/antenna_check.log; exit $$status

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# The gate case must fail on its Ant.b marker, and the changed deck on its
# missing edit: a pass, or a failure for another reason, means the check
# has gone blind. The changed deck stands for a new release of the kit's.
# The good twin joins the driver on Metal2 and must pass.
own-antenna-bad:
	mkdir -p $(ANT_BUILD)/bad
	$(ANT_PYTHON) $(ANT_CASES)/make_antenna_bad.py --out $(ANT_BUILD)/bad/antenna_bad.gds
	$(ANT_PYTHON) $(ANT_CASES)/make_antenna_bad.py --good --out $(ANT_BUILD)/bad/antenna_good.gds
	sed -e 's/area(d) > 0.16 ? 1 : 0/area(d) >= 0.16 ? 1 : 0/' $(ANT_KIT_DECK) > $(ANT_BUILD)/bad/changed_antenna.drc
	@blind=0; \
	$(ANTENNA_CHECK) --gds $(ANT_BUILD)/bad/antenna_good.gds --top-cell antenna_bad --out $(ANT_BUILD)/bad/good \
	  > $(ANT_BUILD)/bad/good.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "own-antenna-bad: antenna_check passed the good twin: $$(tail -1 $(ANT_BUILD)/bad/good.log)"; \
	else \
	  echo "own-antenna-bad: antenna_check failed the good twin: $$(tail -1 $(ANT_BUILD)/bad/good.log)"; blind=1; \
	fi; \
	$(ANTENNA_CHECK) --gds $(ANT_BUILD)/bad/antenna_bad.gds --top-cell antenna_bad --out $(ANT_BUILD)/bad/gate \
	  > $(ANT_BUILD)/bad/gate.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "own-antenna-bad: antenna_check passed the long Metal2 wire"; blind=1; \
	elif grep -q "^antenna_check: FAIL, .* markers over the limit on .*, worst Ant.b_Metal2" $(ANT_BUILD)/bad/gate.log; then \
	  echo "own-antenna-bad: antenna_check failed as expected: $$(tail -1 $(ANT_BUILD)/bad/gate.log)"; \
	else \
	  echo "own-antenna-bad: antenna_check failed for another reason: $$(tail -1 $(ANT_BUILD)/bad/gate.log)"; blind=1; \
	fi; \
	$(ANT_PYTHON) $(ANT_ROOT)/scripts/antenna/antenna_check.py --kit-deck $(ANT_BUILD)/bad/changed_antenna.drc \
	  --gds $(ANT_BUILD)/bad/antenna_bad.gds --top-cell antenna_bad --out $(ANT_BUILD)/bad/changed \
	  > $(ANT_BUILD)/bad/changed.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "own-antenna-bad: antenna_check ran a deck without its strict edit"; blind=1; \
	elif grep -q "^antenna_check: FAIL, kit deck .* no longer takes the strict edits: diode flag held at 0" $(ANT_BUILD)/bad/changed.log; then \
	  echo "own-antenna-bad: antenna_check failed as expected: $$(tail -1 $(ANT_BUILD)/bad/changed.log)"; \
	else \
	  echo "own-antenna-bad: antenna_check failed for another reason: $$(tail -1 $(ANT_BUILD)/bad/changed.log)"; blind=1; \
	fi; \
	exit $$blind
