# ============================================================================
# handoff.mk : hand-off views of both levels from the final databases
# ============================================================================

# HANDOFF_ROOT is the checkout whose build/flow holds the final databases.
# Its paths are spelt as that checkout's flow spelt them, so that the flow's
# stage stamps can be checked again here.
HANDOFF_ROOT     ?= $(H2R_ROOT)
HANDOFF_SPAN_RUN ?= 59
HANDOFF_TOP_RUN  ?= 59
HANDOFF_CORES    ?= 1

HANDOFF      = $(H2R_ROOT)/build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_TOOL = $(PYTHON) $(H2R_ROOT)/scripts/handoff.py
HANDOFF_FLOW = $(HANDOFF_ROOT)/build/flow
HANDOFF_REV  = $(shell git -C $(H2R_ROOT) describe --always --dirty)

FINAL_SPAN_BASE   = $(HANDOFF_FLOW)/h2r_span/results/ihp-sg13g2/h2r_span/base
FINAL_TOP_BASE    = $(HANDOFF_FLOW)/h2r_top/results/ihp-sg13g2/h2r_top/base
FINAL_TOP_STAMPS  = $(HANDOFF_FLOW)/h2r_top/stamps
HANDOFF_SPAN_FROM = span run $(HANDOFF_SPAN_RUN)
HANDOFF_TOP_FROM  = top run $(HANDOFF_TOP_RUN)

HANDOFF_MODES = func shift bist
HANDOFF_VIEWS = h2r_top.gds \
                h2r_span.lef $(foreach corner,slow typ fast,h2r_span_$(corner).lib) \
                h2r_span.v h2r_span_pg.v h2r_top.v h2r_top_pg.v \
                $(foreach level,h2r_span h2r_top,$(foreach corner,slow typ fast,$(level)_$(corner).spef)) \
                $(foreach level,h2r_span h2r_top,$(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc))

.PHONY: handoff handoff-work handoff-gds handoff-span-views handoff-netlists handoff-spef
.PHONY: handoff-sdc handoff-manifest check-handoff-bad pinout check-pinout-bad
.PHONY: regmap-check check-regmap-bad

handoff: handoff-manifest

# ----------------------------------------------------------------------------
# Work areas
# ----------------------------------------------------------------------------
# The flow's own scripts run in a work area of links to the final database,
# so that nothing is written beside it
HANDOFF_SPAN_RESULTS = $(HANDOFF_WORK)/h2r_span/results/ihp-sg13g2/h2r_span/base
HANDOFF_TOP_RESULTS  = $(HANDOFF_WORK)/h2r_top/results/ihp-sg13g2/h2r_top/base

HANDOFF_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(HANDOFF_CORES) \
               OPENROAD_EXE=$(OPENROAD) YOSYS_EXE=$(YOSYS) OPENSTA_EXE=$(STA) H2R_BUILD=$(HANDOFF_FLOW)
HANDOFF_SPAN_ORFS = $(HANDOFF_ORFS) DESIGN_CONFIG=$(H2R_ROOT)/flow/h2r_span/config.mk \
                    WORK_HOME=$(HANDOFF_WORK)/h2r_span
HANDOFF_TOP_ORFS  = $(HANDOFF_ORFS) DESIGN_CONFIG=$(H2R_ROOT)/flow/h2r_top/config.mk \
                    WORK_HOME=$(HANDOFF_WORK)/h2r_top

handoff-work:
	mkdir -p $(HANDOFF_SPAN_RESULTS) $(HANDOFF_TOP_RESULTS) $(HANDOFF)/records
	for file in 6_final.odb 6_final.sdc 6_final.spef; do \
	  ln -sfn $(FINAL_SPAN_BASE)/$$file $(HANDOFF_SPAN_RESULTS)/$$file; \
	  ln -sfn $(FINAL_TOP_BASE)/$$file $(HANDOFF_TOP_RESULTS)/$$file; \
	done

# ----------------------------------------------------------------------------
# Chip GDS
# ----------------------------------------------------------------------------
# The flow's filled GDS holds the seal ring, both spans and the fill. Its
# stamp is checked with the command of flow.mk's top-fill, spelt as the
# building checkout ran it, so that a fill older than the final stage fails.
handoff-gds: handoff-work
	$(HANDOFF_TOOL) stamp --stamp $(FINAL_TOP_STAMPS)/fill \
	  --inputs $(HANDOFF_ROOT)/flow/scripts/top_fill.py --after $(FINAL_TOP_STAMPS)/final \
	  -- klayout -b -r $(HANDOFF_ROOT)/flow/scripts/top_fill.py -rd input=$(FINAL_TOP_BASE)/6_final.gds \
	     -rd output=$(FINAL_TOP_BASE)/6_final_filled.gds -rd threads=$(NUM_CORES)
	$(HANDOFF_TOOL) build --record $(HANDOFF)/records/gds.json --origin "$(HANDOFF_TOP_FROM)" \
	  --sources $(FINAL_TOP_BASE)/6_final_filled.gds $(FINAL_TOP_STAMPS)/fill $(FINAL_TOP_STAMPS)/final \
	            $(FINAL_TOP_BASE)/6_final.odb \
	  --views $(HANDOFF)/h2r_top.gds \
	  -- $(HANDOFF_TOOL) gds --input $(FINAL_TOP_BASE)/6_final_filled.gds --out $(HANDOFF)/h2r_top.gds \
	     --cells h2r_top h2r_span sealring_top sg13g2_Corner

# ----------------------------------------------------------------------------
# Span abstract
# ----------------------------------------------------------------------------
HANDOFF_SPAN_LIBS = $(foreach corner,slow typ fast,$(HANDOFF)/h2r_span_$(corner).lib)

handoff-span-views: handoff-work
	$(HANDOFF_TOOL) build --record $(HANDOFF)/records/span_views.json --origin "$(HANDOFF_SPAN_FROM)" \
	  --sources $(FINAL_SPAN_BASE)/6_final.odb $(FINAL_SPAN_BASE)/6_final.spef $(FINAL_SPAN_BASE)/6_final.sdc \
	            $(H2R_ROOT)/constraints/h2r_span/func.sdc \
	  --inputs $(SCRIPTS)/abstract.sh $(SCRIPTS)/write_views.tcl $(H2R_ROOT)/flow/h2r_span/config.mk \
	  --views $(HANDOFF)/h2r_span.lef $(HANDOFF_SPAN_LIBS) \
	  -- $(SCRIPTS)/abstract.sh $(HANDOFF_SPAN_RESULTS) $(HANDOFF) $(SCRIPTS)/write_views.tcl 6_final \
	     $(HANDOFF_SPAN_ORFS)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
handoff-netlists: handoff-work
	$(HANDOFF_TOOL) build --record $(HANDOFF)/records/span_netlists.json --origin "$(HANDOFF_SPAN_FROM)" \
	  --sources $(FINAL_SPAN_BASE)/6_final.odb \
	  --inputs $(SCRIPTS)/handoff_netlists.tcl \
	  --views $(HANDOFF)/h2r_span.v $(HANDOFF)/h2r_span_pg.v \
	  -- $(HANDOFF_SPAN_ORFS) run RUN_SCRIPT=$(SCRIPTS)/handoff_netlists.tcl RUN_LOG_NAME_STEM=handoff_netlists \
	     H2R_NETLIST=$(HANDOFF)/h2r_span.v H2R_NETLIST_PG=$(HANDOFF)/h2r_span_pg.v
	$(HANDOFF_TOOL) build --record $(HANDOFF)/records/top_netlists.json --origin "$(HANDOFF_TOP_FROM)" \
	  --sources $(FINAL_TOP_BASE)/6_final.odb \
	  --inputs $(SCRIPTS)/handoff_netlists.tcl \
	  --views $(HANDOFF)/h2r_top.v $(HANDOFF)/h2r_top_pg.v \
	  -- $(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(SCRIPTS)/handoff_netlists.tcl RUN_LOG_NAME_STEM=handoff_netlists \
	     H2R_NETLIST=$(HANDOFF)/h2r_top.v H2R_NETLIST_PG=$(HANDOFF)/h2r_top_pg.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The final stage's extraction is the typical corner. Slow and fast scale the
# wire capacitance by 1.12 and 0.88, as sign-off and the ECO rounds take it
# (flow/scripts/eco_extract.tcl).
handoff-spef: handoff-work
	for level in h2r_span h2r_top; do \
	  base=$(HANDOFF_FLOW)/$$level/results/ihp-sg13g2/$$level/base; \
	  from="$(HANDOFF_SPAN_FROM)"; [ $$level = h2r_top ] && from="$(HANDOFF_TOP_FROM)"; \
	  $(HANDOFF_TOOL) build --record $(HANDOFF)/records/$${level}_spef.json --origin "$$from" \
	    --sources $$base/6_final.spef $$base/6_final.odb \
	    --views $(foreach corner,slow typ fast,$(HANDOFF)/$${level}_$(corner).spef) \
	    -- $(HANDOFF_TOOL) spef --typical $$base/6_final.spef --out $(HANDOFF)/$$level || exit 1; \
	done

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
handoff-sdc: handoff-work
	for level in h2r_span h2r_top; do \
	  for mode in $(HANDOFF_MODES); do \
	    $(HANDOFF_TOOL) build --record $(HANDOFF)/records/$${level}_$${mode}_sdc.json \
	      --origin "commit $(HANDOFF_REV)" \
	      --sources $(H2R_ROOT)/constraints/$$level/$$mode.sdc \
	      --views $(HANDOFF)/$${level}_$${mode}.sdc \
	      -- cp $(H2R_ROOT)/constraints/$$level/$$mode.sdc $(HANDOFF)/$${level}_$${mode}.sdc || exit 1; \
	  done; \
	done

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
HANDOFF_RECORDS = gds span_views span_netlists top_netlists h2r_span_spef h2r_top_spef \
                  $(foreach level,h2r_span h2r_top,$(foreach mode,$(HANDOFF_MODES),$(level)_$(mode)_sdc))

handoff-manifest: handoff-gds handoff-span-views handoff-netlists handoff-spef handoff-sdc
	$(HANDOFF_TOOL) manifest --out $(HANDOFF)/manifest.tsv \
	  $(foreach record,$(HANDOFF_RECORDS),$(HANDOFF)/records/$(record).json)
	$(HANDOFF_TOOL) check --manifest $(HANDOFF)/manifest.tsv --expect $(HANDOFF_VIEWS)

# Each check of the hand-off must fail on its bad case, naming the fault: a
# pass here means the check has gone blind. The manifest has a missing
# source, a stale view and a missing view, the stamp is not the digest of its
# stage, and the stand-in GDS has none of the chip's structures.
HANDOFF_BAD = $(H2R_ROOT)/tests/cases/handoff_bad

check-handoff-bad:
	mkdir -p $(HANDOFF)/bad
	@blind=0; \
	$(HANDOFF_TOOL) check --manifest $(HANDOFF_BAD)/manifest.tsv --expect h2r_span.lef \
	  > $(HANDOFF)/bad/check.log 2>&1 && blind=1; \
	cat $(HANDOFF)/bad/check.log; \
	for problem in "missing source 6_final.odb" "stale view h2r_top_func.sdc" "missing view absent.lib" \
	    "missing view h2r_span.lef"; do \
	  grep -q "$$problem" $(HANDOFF)/bad/check.log || { echo "check-handoff-bad: '$$problem' not reported"; blind=1; }; \
	done; \
	$(HANDOFF_TOOL) stamp --stamp $(HANDOFF_BAD)/fill.stamp --inputs $(HANDOFF_BAD)/h2r_top_func.sdc \
	  -- klayout -b -r top_fill.py > $(HANDOFF)/bad/stamp.log 2>&1 && blind=1; \
	cat $(HANDOFF)/bad/stamp.log; \
	grep -q "is not the digest of its stage" $(HANDOFF)/bad/stamp.log || blind=1; \
	$(HANDOFF_TOOL) gds --input $(HANDOFF_BAD)/h2r_top_func.sdc --out $(HANDOFF)/bad/h2r_top.gds \
	  --cells h2r_top sealring_top > $(HANDOFF)/bad/gds.log 2>&1 && blind=1; \
	cat $(HANDOFF)/bad/gds.log; \
	grep -q "no structure h2r_top" $(HANDOFF)/bad/gds.log || blind=1; \
	if [ $$blind = 1 ]; then echo "check-handoff-bad: a bad case passed or failed for another reason"; exit 1; fi; \
	echo "check-handoff-bad: failed as expected"

# ----------------------------------------------------------------------------
# Pinout
# ----------------------------------------------------------------------------
PINOUT = $(OPENROAD) -python -no_splash -exit -threads 1 $(H2R_ROOT)/scripts/pinout.py

pinout:
	mkdir -p $(HANDOFF)
	$(PINOUT) --odb $(FINAL_TOP_BASE)/6_final.odb --run "$(HANDOFF_TOP_FROM)" --out $(H2R_ROOT)/doc/pinout.rst \
	  --dump $(HANDOFF)/pads.json

# Two pads swapped, an input on an output cell and a supply pad left out
check-pinout-bad:
	mkdir -p $(HANDOFF)/bad
	@if $(PYTHON) $(H2R_ROOT)/scripts/pinout.py --pads $(H2R_ROOT)/tests/cases/pinout_bad/pads.json \
	    --run "bad case" --out $(HANDOFF)/bad/pinout.rst > $(HANDOFF)/bad/pinout.log 2>&1; then \
	  cat $(HANDOFF)/bad/pinout.log; echo "check-pinout-bad: the bad pad list passed"; exit 1; \
	fi; \
	cat $(HANDOFF)/bad/pinout.log; \
	for problem in "54 pads" "scan_en: direction out" "west edge order" "south edge order"; do \
	  grep -q "$$problem" $(HANDOFF)/bad/pinout.log || { echo "check-pinout-bad: '$$problem' not reported"; exit 1; }; \
	done; \
	echo "check-pinout-bad: failed as expected"

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
# Icarus runs the chip's RTL and reads and writes every register of the
# interface document's tables over the ring
REGMAP_CHECK = $(PYTHON) $(H2R_ROOT)/scripts/regmap/regmap_check.py

regmap-check:
	$(REGMAP_CHECK) --out $(H2R_ROOT)/build/regmap

check-regmap-bad:
	mkdir -p $(H2R_ROOT)/build/regmap_bad
	$(PYTHON) $(H2R_ROOT)/tests/cases/regmap_bad/make_regmap_bad.py $(H2R_ROOT)/doc/interface.rst \
	  $(H2R_ROOT)/build/regmap_bad/interface.rst
	@if $(REGMAP_CHECK) --document $(H2R_ROOT)/build/regmap_bad/interface.rst --out $(H2R_ROOT)/build/regmap_bad \
	    > $(H2R_ROOT)/build/regmap_bad/check.log 2>&1; then \
	  cat $(H2R_ROOT)/build/regmap_bad/check.log; echo "check-regmap-bad: the bad document passed"; exit 1; \
	fi; \
	cat $(H2R_ROOT)/build/regmap_bad/check.log; \
	for problem in "TIMING_FREQ at reset" "span A MU after all ones" "chip IRQ_MASK after all ones" "MODE after all ones"; do \
	  grep -q "$$problem" $(H2R_ROOT)/build/regmap_bad/check.log || \
	    { echo "check-regmap-bad: '$$problem' not reported"; exit 1; }; \
	done; \
	echo "check-regmap-bad: failed as expected"
