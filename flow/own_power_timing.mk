# ============================================================================
# own_power_timing.mk : flat timing and power ratio checks
# ============================================================================

PT_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PT_BUILD  ?= $(PT_ROOT)/build/own_checks
PT_CASES  := $(PT_ROOT)/tests/cases/own_checks
PT_PYTHON ?= python3
PT_STA    ?= sta
PT_TOP    := $(PT_ROOT)/build/flow/h2r_top/results/ihp-sg13g2/h2r_top/base
PT_SPAN   := $(PT_ROOT)/build/flow/h2r_span/results/ihp-sg13g2/h2r_span/base

# ----------------------------------------------------------------------------
# Inputs, the final databases of both levels
# ----------------------------------------------------------------------------
PT_TOP_NETLIST  ?= $(PT_TOP)/6_final.v
PT_SPAN_NETLIST ?= $(PT_SPAN)/6_final.v
PT_TOP_SPEF     ?= $(PT_TOP)/6_final.spef
PT_SPAN_SPEF    ?= $(PT_SPAN)/6_final.spef
# Flat timing reads sign-off's extraction of each level, one SPEF a corner
PT_TOP_SPEFS    ?= $(PT_ROOT)/build/signoff/h2r_top/parasitics
PT_SPAN_SPEFS   ?= $(PT_ROOT)/build/signoff/h2r_span/parasitics
PT_TOP_DB       ?= $(PT_TOP)/6_final.odb
PT_SPAN_DB      ?= $(PT_SPAN)/6_final.odb
PT_SPAN_LIB     ?= $(PT_ROOT)/build/flow/h2r_span/abstract/h2r_span_typ.lib
PT_JOBS         ?= 3

# Output pads, at the slow corner and the board's load
PT_SLOW_LIBS     ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
PT_SPAN_SLOW_LIB ?= $(PT_ROOT)/build/flow/h2r_span/abstract/h2r_span_slow.lib
PT_TOP_SLOW_SPEF ?= $(PT_TOP_SPEFS)/slow_1p08V_125C.spef
PT_TOP_SDC       ?= $(PT_ROOT)/constraints/h2r_top/func.sdc
PT_BOARD_LOAD    ?= 5.0

FLAT_TIMING = $(PT_PYTHON) $(PT_ROOT)/scripts/flat_timing/flat_timing.py --jobs $(PT_JOBS)
POWER_RATIO = $(PT_PYTHON) $(PT_ROOT)/scripts/power_ratio/power_ratio.py --jobs $(PT_JOBS) \
              --top-db $(PT_TOP_DB) --span-db $(PT_SPAN_DB) --span-lib $(PT_SPAN_LIB)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: own-power-timing own-flat-timing own-power-ratio own-power-timing-bad
.PHONY: own-netlist-runs own-netlist-runs-bad own-pad-load

own-power-timing: own-flat-timing own-power-ratio

own-flat-timing:
	mkdir -p $(PT_BUILD)
	$(FLAT_TIMING) --top-netlist $(PT_TOP_NETLIST) --span-netlist $(PT_SPAN_NETLIST) \
	  --top-spef $(PT_TOP_SPEFS) --span-spef $(PT_SPAN_SPEFS) --out $(PT_BUILD)/flat_timing \
	  > $(PT_BUILD)/flat_timing.log 2>&1; status=$$?; cat $(PT_BUILD)/flat_timing.log; exit $$status

own-power-ratio:
	mkdir -p $(PT_BUILD)
	$(POWER_RATIO) --top-spef $(PT_TOP_SPEF) --span-spef $(PT_SPAN_SPEF) --out $(PT_BUILD)/power_ratio \
	  > $(PT_BUILD)/power_ratio.log 2>&1; status=$$?; cat $(PT_BUILD)/power_ratio.log; exit $$status

own-pad-load:
	mkdir -p $(PT_BUILD)
	PAD_LOAD_LIBS="$(PT_SLOW_LIBS)" PAD_LOAD_SPAN_LIB=$(PT_SPAN_SLOW_LIB) PAD_LOAD_NETLIST=$(PT_TOP_NETLIST) \
	  PAD_LOAD_SPEF=$(PT_TOP_SLOW_SPEF) PAD_LOAD_SDC=$(PT_TOP_SDC) PAD_LOAD_PF=$(PT_BOARD_LOAD) \
	  $(PT_STA) -no_init -no_splash -threads 1 -exit $(PT_ROOT)/flow/scripts/pad_load.tcl \
	  > $(PT_BUILD)/pad_load.log 2>&1; status=$$?; cat $(PT_BUILD)/pad_load.log; exit $$status

# The chip bench's data and bist runs on the simulation of both levels'
# final netlists that own-power-ratio builds (its workload run is the data
# run), so it runs after that check
NETLIST_RUNS     = $(PT_PYTHON) $(PT_ROOT)/scripts/netlist_runs/netlist_runs.py
NETLIST_RUNS_SIM = $(PT_BUILD)/power_ratio

own-netlist-runs:
	mkdir -p $(PT_BUILD)/netlist_runs
	$(NETLIST_RUNS) --sim $(NETLIST_RUNS_SIM)/obj/power_sim \
	  --netlists $(NETLIST_RUNS_SIM)/top.v $(NETLIST_RUNS_SIM)/span.v \
	  --data-log $(NETLIST_RUNS_SIM)/workload.sim.log --bist-log $(PT_BUILD)/netlist_runs/bist.sim.log \
	  > $(PT_BUILD)/netlist_runs.log 2>&1; status=$$?; cat $(PT_BUILD)/netlist_runs.log; exit $$status

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Each check must fail on its bad case, and for the bad case's reason: a
# pass, or a failure for any other reason, means the check has gone blind.
# The power ratio's bad case simulates the databases given above. POWER_BAD
# can add options to that run, such as those of a stand-in.
POWER_BAD ?= --top-spef $(PT_TOP_SPEF) --span-spef $(PT_SPAN_SPEF)

own-power-timing-bad:
	mkdir -p $(PT_BUILD)/bad
	@blind=0; \
	$(FLAT_TIMING) --top-netlist $(PT_CASES)/flat_timing_bad/top.v --span-netlist $(PT_CASES)/flat_timing_bad/span.v \
	  --top-spef $(PT_CASES)/flat_timing_bad/top.spef --span-spef $(PT_CASES)/flat_timing_bad/span.spef \
	  --sdc-dir $(PT_CASES)/flat_timing_bad --modes func --corners typ_1p20V_25C \
	  --out $(PT_BUILD)/bad/flat_timing > $(PT_BUILD)/bad/flat_timing.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "own-power-timing-bad: flat_timing passed its bad case"; blind=1; \
	elif grep -q "setup wns" $(PT_BUILD)/bad/flat_timing.log && grep -q "without parasitics" $(PT_BUILD)/bad/flat_timing.log; then \
	  echo "own-power-timing-bad: flat_timing failed as expected: $$(tail -1 $(PT_BUILD)/bad/flat_timing.log)"; \
	else \
	  echo "own-power-timing-bad: flat_timing failed for another reason: $$(tail -1 $(PT_BUILD)/bad/flat_timing.log)"; blind=1; \
	fi; \
	$(POWER_RATIO) $(POWER_BAD) --runs $(PT_CASES)/power_ratio_bad/runs.toml --out $(PT_BUILD)/bad/power_ratio \
	  > $(PT_BUILD)/bad/power_ratio.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "own-power-timing-bad: power_ratio passed its bad case"; blind=1; \
	elif grep -q "^FAIL  idle: standard-cell power" $(PT_BUILD)/bad/power_ratio.log && \
	     grep -q "^FAIL  one_span: core power" $(PT_BUILD)/bad/power_ratio.log; then \
	  echo "own-power-timing-bad: power_ratio failed as expected: $$(grep '^FAIL  idle\|^FAIL  one_span' $(PT_BUILD)/bad/power_ratio.log | tr '\n' ' ')"; \
	else \
	  echo "own-power-timing-bad: power_ratio failed for another reason: $$(tail -1 $(PT_BUILD)/bad/power_ratio.log)"; blind=1; \
	fi; \
	exit $$blind

# Hand-written logs (tests/cases/own_checks/netlist_runs_bad): the good pair
# must pass, and each bad log must fail for its own reason
NR_CASES = $(PT_CASES)/netlist_runs_bad

own-netlist-runs-bad:
	@blind=0; \
	if $(NETLIST_RUNS) --data-log $(NR_CASES)/data_good.log --bist-log $(NR_CASES)/bist_good.log > /dev/null; then \
	  echo "own-netlist-runs-bad: the good logs pass"; \
	else echo "own-netlist-runs-bad: the good logs failed"; blind=1; fi; \
	for case in "data_latency bist_good latency B to A 41.25" "data_good bist_fail bist run failed" \
	            "data_no_latency bist_good data run gave no latency"; do \
	  set -- $$case; data=$$1; bist=$$2; shift 2; reason="$$*"; \
	  line=$$($(NETLIST_RUNS) --data-log $(NR_CASES)/$$data.log --bist-log $(NR_CASES)/$$bist.log | tail -1); \
	  case "$$line" in \
	    "netlist_runs: FAIL, $$reason"*) echo "own-netlist-runs-bad: $$data/$$bist failed as expected: $$line";; \
	    *) echo "own-netlist-runs-bad: $$data/$$bist did not fail for its reason: $$line"; blind=1;; \
	  esac; \
	done; \
	exit $$blind
