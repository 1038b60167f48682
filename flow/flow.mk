# ============================================================================
# flow.mk : physical design targets for h2r_span and h2r_top
# ============================================================================

H2R_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
H2R_BUILD := $(H2R_ROOT)/build/flow
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
PYTHON    ?= python3
OPENROAD  := $(shell command -v openroad)
YOSYS     := $(shell command -v yosys)
STA       := $(shell command -v sta)
STAGE      = $(PYTHON) $(H2R_ROOT)/flow/scripts/stage.py

export H2R_ROOT H2R_BUILD

# Settings of the stages after global routing, outside the level configs so
# that a change there does not rerun synthesis
ROUTE_CONFIG := $(H2R_ROOT)/flow/route.mk
include $(ROUTE_CONFIG)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
json_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join("$(H2R_ROOT)/" + f for f in json.load(open(sys.argv[1]))["files"]))' $(1))

ifneq ($(wildcard $(H2R_ROOT)/designs/h2r_span.json),)
  H2R_SPAN_FILES ?= $(call json_files,$(H2R_ROOT)/designs/h2r_span.json)
else
  H2R_SPAN_FILES ?= $(wildcard $(H2R_ROOT)/rtl/lib/*.sv) $(wildcard $(H2R_ROOT)/rtl/span/*.sv)
endif
ifneq ($(wildcard $(H2R_ROOT)/design.json),)
  H2R_TOP_FILES ?= $(filter-out $(H2R_ROOT)/rtl/span/%,$(call json_files,$(H2R_ROOT)/design.json))
else
  H2R_TOP_FILES ?= $(wildcard $(H2R_ROOT)/rtl/lib/*.sv) $(wildcard $(H2R_ROOT)/rtl/top/*.sv)
endif
export H2R_SPAN_FILES H2R_TOP_FILES

# ----------------------------------------------------------------------------
# OpenROAD-flow-scripts, one work area per level
# ----------------------------------------------------------------------------
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
       OPENROAD_EXE=$(OPENROAD) YOSYS_EXE=$(YOSYS) OPENSTA_EXE=$(STA)

SPAN_WORK     = $(H2R_BUILD)/h2r_span
SPAN_RESULTS  = $(SPAN_WORK)/results/ihp-sg13g2/h2r_span/base
SPAN_STAMPS   = $(SPAN_WORK)/stamps
SPAN_PLAN     = $(SPAN_WORK)/plan
SPAN_ABSTRACT = $(SPAN_WORK)/abstract
SPAN_ORFS     = $(ORFS) DESIGN_CONFIG=$(H2R_ROOT)/flow/h2r_span/config.mk WORK_HOME=$(SPAN_WORK)

TOP_WORK    = $(H2R_BUILD)/h2r_top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/h2r_top/base
TOP_STAMPS  = $(TOP_WORK)/stamps
TOP_PLAN    = $(TOP_WORK)/plan
TOP_ORFS    = $(ORFS) DESIGN_CONFIG=$(H2R_ROOT)/flow/h2r_top/config.mk WORK_HOME=$(TOP_WORK)

SCRIPTS         = $(H2R_ROOT)/flow/scripts
FLOORPLAN_HOOKS = $(addprefix $(SCRIPTS)/,make_tracks.tcl fastroute.tcl scan_replace.tcl cut_rows.tcl check_grid.tcl)
PLACE_HOOKS     = $(addprefix $(SCRIPTS)/,post_global_place.tcl scan_stitch.tcl)
CTS_HOOKS       = $(SCRIPTS)/post_cts.tcl
SPAN_PLANS      = $(addprefix $(H2R_ROOT)/flow/floorplan/,plan_common.py outline.py span_plan.py channels.py) \
                  $(H2R_ROOT)/signoff/h2r_top.limits.toml
TOP_PLANS       = $(addprefix $(H2R_ROOT)/flow/floorplan/,plan_common.py outline.py top_plan.py) \
                  $(H2R_ROOT)/signoff/h2r_top.limits.toml

# ----------------------------------------------------------------------------
# h2r_span
# ----------------------------------------------------------------------------
.PHONY: flow-span-synth flow-span-plan flow-span-floorplan flow-span-gpl flow-span-place
.PHONY: flow-span-cts flow-span-grt flow-span-route flow-span-eco flow-span-antenna flow-span-antenna-eco
.PHONY: flow-span-antenna-join check-span-antenna-join
.PHONY: flow-span-final span-abstract

flow-span-synth:
	$(STAGE) --stamp $(SPAN_STAMPS)/synth --outputs $(SPAN_RESULTS)/1_synth.odb \
	  --inputs $(H2R_SPAN_FILES) $(H2R_ROOT)/constraints/h2r_span/func.sdc \
	           $(H2R_ROOT)/flow/h2r_span/config.mk $(H2R_ROOT)/flow/scripts/synth.tcl \
	  -- $(SPAN_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# R0 turns the pins of u_eq down to the ctrl channel, which routes (run 17);
# MX, facing the eq channel, overflowed global route (run 15).
SPAN_EQ_ORIENT ?= R0

flow-span-plan: flow-span-synth
	$(STAGE) --stamp $(SPAN_STAMPS)/plan --after $(SPAN_STAMPS)/synth \
	  --outputs $(addprefix $(SPAN_PLAN)/,floorplan.mk macros.tcl halos.tcl pins.tcl strip_rows.tcl channels.tcl) \
	  --inputs $(SPAN_PLANS) \
	  -- $(OPENROAD) -python -no_splash -exit $(H2R_ROOT)/flow/floorplan/span_plan.py \
	       --odb $(SPAN_RESULTS)/1_synth.odb --out $(SPAN_PLAN) --eq-orient $(SPAN_EQ_ORIENT)

flow-span-floorplan: flow-span-plan
	$(STAGE) --stamp $(SPAN_STAMPS)/floorplan --after $(SPAN_STAMPS)/plan \
	  --outputs $(SPAN_RESULTS)/2_floorplan.odb \
	  --inputs $(H2R_ROOT)/flow/h2r_span/config.mk $(FLOORPLAN_HOOKS) $(SCRIPTS)/pdn_span.tcl \
	           $(addprefix $(SPAN_PLAN)/,macros.tcl halos.tcl pins.tcl strip_rows.tcl floorplan.mk) \
	  -- $(SPAN_ORFS) do-floorplan

flow-span-gpl: flow-span-floorplan
	$(STAGE) --stamp $(SPAN_STAMPS)/gpl --after $(SPAN_STAMPS)/floorplan \
	  --outputs $(SPAN_RESULTS)/3_3_place_gp.odb \
	  --inputs $(H2R_ROOT)/flow/h2r_span/config.mk $(PLACE_HOOKS) $(SPAN_PLAN)/channels.tcl \
	  -- $(SPAN_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

flow-span-place: flow-span-gpl
	$(STAGE) --stamp $(SPAN_STAMPS)/place --after $(SPAN_STAMPS)/gpl \
	  --outputs $(SPAN_RESULTS)/3_place.odb \
	  --inputs $(H2R_ROOT)/flow/h2r_span/config.mk $(SCRIPTS)/place.sh \
	  -- $(SCRIPTS)/place.sh $(SPAN_RESULTS) $(SPAN_ORFS)

# Setup repair after the tree and after global route runs without the buffer
# move, which strings rebuffer cells in series (run 25)
H2R_SETUP_SEQUENCE = unbuffer,sizeup,swap,clone,split

flow-span-cts: flow-span-place
	$(STAGE) --stamp $(SPAN_STAMPS)/cts --after $(SPAN_STAMPS)/place \
	  --outputs $(SPAN_RESULTS)/4_cts.odb \
	  --inputs $(H2R_ROOT)/flow/h2r_span/config.mk $(CTS_HOOKS) $(SCRIPTS)/rebuffer_chains.tcl \
	  -- $(SPAN_ORFS) H2R_SETUP_SEQUENCE=$(H2R_SETUP_SEQUENCE) do-cts

# The stage ends with its congestion report even when overflow remains, so
# that the overflow can be read and the database opened
GRT_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

flow-span-grt: flow-span-cts
	$(STAGE) --stamp $(SPAN_STAMPS)/grt --after $(SPAN_STAMPS)/cts \
	  --outputs $(SPAN_RESULTS)/5_1_grt.odb \
	  --inputs $(H2R_ROOT)/flow/h2r_span/config.mk $(SCRIPTS)/fastroute.tcl \
	  -- $(SPAN_ORFS) do-5_1_grt GLOBAL_ROUTE_ARGS='$(GRT_ARGS)' SETUP_MOVE_SEQUENCE=$(H2R_SETUP_SEQUENCE)

flow-span-route: flow-span-grt
	$(STAGE) --stamp $(SPAN_STAMPS)/route --after $(SPAN_STAMPS)/grt \
	  --outputs $(SPAN_RESULTS)/5_route.odb \
	  --inputs $(H2R_ROOT)/flow/h2r_span/config.mk $(ROUTE_CONFIG) $(SCRIPTS)/decaps.tcl \
	  -- $(SPAN_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO round on the routed database: repair against extracted wires, route
# the changed nets again (flow/scripts/eco.tcl)
# Each round repairs what the round before it left once routed: the
# repair gives its new nets no wires, and on the span reads 0.3 to 0.5 ns
# better than the same nets routed
SPAN_ECO_ROUNDS = 3
TOP_ECO_ROUNDS  = 2

# At the top only a leaf's far loads go behind a new buffer: split in
# halves, the converter leaves that reach both the die's centre and the ADC
# pads got long wires on both sides, and 355 ps of slew at one clock pin
# (run 32). Slew limit in ns at the slow corner, reach in um.
TOP_ECO_CLOCK_SLEW = 0.17
TOP_ECO_CLOCK_FAR  = 200
# Slew in ns at the slow corner above which a net on a failing setup path
# is split in the ECO; data nets run at 0.1 to 0.3 ns, and run 40's worst
# path had one at 1.78 ns
ECO_SLOW_NET = 0.8
# Setup slack in ns up to which the span's ECO delays a capture register's
# clock pin (flow/scripts/eco.tcl, useful skew): above the flow's setup
# margin of 0.2 ns, so that the setup repair after it leaves those paths
# alone
SPAN_ECO_USEFUL_SKEW = 0.25
# The top's inputs whose least input delay counts from the clock's edge at
# the pad: delay cells behind each pad in the functional hold sessions
# (flow/scripts/eco.tcl, hold trunks). At the fast corner they missed hold
# by 0.9 to 1.7 ns before the ECO on run 45's views.
TOP_ECO_HOLD_TRUNKS = adc_a_data[0] adc_a_data[1] adc_a_data[2] adc_a_data[3] adc_a_frame \
                      adc_b_data[0] adc_b_data[1] adc_b_data[2] adc_b_data[3] adc_b_frame \
                      ring_in_data ring_in_frame scan_in[0] scan_in[1]
ECO_SCRIPTS = $(SCRIPTS)/eco.sh $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_extract.tcl $(SCRIPTS)/eco_antenna.tcl \
              $(SCRIPTS)/eco_antenna.sh $(SCRIPTS)/rebuffer_chains.tcl

flow-span-eco: flow-span-route
	$(STAGE) --stamp $(SPAN_STAMPS)/eco --after $(SPAN_STAMPS)/route \
	  --outputs $(SPAN_RESULTS)/5_4_eco.odb \
	  --inputs $(H2R_ROOT)/flow/h2r_span/config.mk $(ROUTE_CONFIG) $(ECO_SCRIPTS) $(SCRIPTS)/decaps.tcl \
	           $(H2R_ROOT)/constraints/h2r_span/func.sdc \
	  -- env H2R_ECO_ROUNDS=$(SPAN_ECO_ROUNDS) H2R_ECO_SLOW_NET=$(ECO_SLOW_NET) H2R_ECO_USEFUL_SKEW=$(SPAN_ECO_USEFUL_SKEW) \
	       $(SCRIPTS)/eco.sh $(SPAN_RESULTS) $(SPAN_STAMPS)/route $(SCRIPTS)/eco.tcl \
	       $(SPAN_ORFS) H2R_ECO_PORT_BUFFERS=bist_mode

# The final netlist keeps the antenna diodes, whose pins the SPEF runs
# through (flow/scripts/final_netlist.tcl)
FINAL_NETLIST     = $(SCRIPTS)/final_netlist.tcl
FINAL_NETLIST_RUN = run RUN_SCRIPT=$(FINAL_NETLIST) RUN_LOG_NAME_STEM=6_final_netlist

# Antenna diodes where the router's cumulative ratio is above a share of
# the limit (flow/scripts/antenna_margin.tcl): the strict copy of the kit's
# deck read up to 1.46 times the router's ratio at SRAM inputs and 1.006
# times at standard cells on chip run 46
ANTENNA_MACRO_SHARE = 0.60
ANTENNA_CELL_SHARE  = 0.90
ANTENNA_SCRIPTS     = $(SCRIPTS)/antenna_margin.sh $(SCRIPTS)/antenna_margin.tcl $(SCRIPTS)/eco_extract.tcl \
                      $(SCRIPTS)/decaps.tcl
ANTENNA_ENV         = H2R_ANTENNA_MACRO_SHARE=$(ANTENNA_MACRO_SHARE) H2R_ANTENNA_CELL_SHARE=$(ANTENNA_CELL_SHARE)

flow-span-antenna: flow-span-eco
	$(STAGE) --stamp $(SPAN_STAMPS)/antenna --after $(SPAN_STAMPS)/eco \
	  --outputs $(SPAN_RESULTS)/5_5_antenna.odb \
	  --inputs $(H2R_ROOT)/flow/h2r_span/config.mk $(ROUTE_CONFIG) $(ANTENNA_SCRIPTS) \
	           $(H2R_ROOT)/constraints/h2r_span/func.sdc \
	  -- env $(ANTENNA_ENV) $(SCRIPTS)/antenna_margin.sh $(SPAN_RESULTS) $(SPAN_ORFS)

# One more ECO round when the diodes' routes missed a limit
ANTENNA_ECO_SCRIPTS = $(SCRIPTS)/antenna_eco.sh $(ANTENNA_SCRIPTS) $(ECO_SCRIPTS)

flow-span-antenna-eco: flow-span-antenna
	$(STAGE) --stamp $(SPAN_STAMPS)/antenna_eco --after $(SPAN_STAMPS)/antenna \
	  --outputs $(SPAN_RESULTS)/5_6_antenna_eco.odb \
	  --inputs $(H2R_ROOT)/flow/h2r_span/config.mk $(ROUTE_CONFIG) $(ANTENNA_ECO_SCRIPTS) \
	           $(H2R_ROOT)/constraints/h2r_span/func.sdc \
	  -- env $(ANTENNA_ENV) H2R_ECO_SLOW_NET=$(ECO_SLOW_NET) H2R_ECO_USEFUL_SKEW=$(SPAN_ECO_USEFUL_SKEW) \
	       $(SCRIPTS)/antenna_eco.sh $(SPAN_RESULTS) $(SCRIPTS)/eco.tcl $(SPAN_ORFS) H2R_ECO_PORT_BUFFERS=bist_mode

# Each gate on an input port, whose metal in front of the pin only the top
# sees, and each SRAM input still above its share after the diodes' route
# gets a diode joined at its layer (flow/scripts/antenna_join.tcl)
ANTENNA_JOIN_SCRIPTS = $(SCRIPTS)/antenna_join.sh $(SCRIPTS)/antenna_join.tcl $(SCRIPTS)/eco_extract.tcl \
                       $(SCRIPTS)/decaps.tcl

flow-span-antenna-join: flow-span-antenna-eco
	$(STAGE) --stamp $(SPAN_STAMPS)/antenna_join --after $(SPAN_STAMPS)/antenna_eco \
	  --outputs $(SPAN_RESULTS)/5_7_antenna_join.odb \
	  --inputs $(H2R_ROOT)/flow/h2r_span/config.mk $(ROUTE_CONFIG) $(ANTENNA_JOIN_SCRIPTS) \
	           $(H2R_ROOT)/constraints/h2r_span/func.sdc \
	  -- env H2R_JOIN_PORTS=1 H2R_ANTENNA_MACRO_SHARE=$(ANTENNA_MACRO_SHARE) \
	       $(SCRIPTS)/antenna_join.sh $(SPAN_RESULTS) 5_6_antenna_eco.odb 5_7_antenna_join $(SPAN_ORFS)

# The same reading alone on the span's routed databases (SPAN_JOIN_ODB, in
# the span's results folder): it fails where a gate has no joined diode
SPAN_JOIN_ODB ?= 6_final.odb

check-span-antenna-join:
	env H2R_JOIN_PORTS=1 H2R_ANTENNA_MACRO_SHARE=$(ANTENNA_MACRO_SHARE) H2R_JOIN_CHECK_ONLY=1 $(SPAN_ORFS) run \
	  RUN_SCRIPT=$(SCRIPTS)/antenna_join.tcl RUN_LOG_NAME_STEM=check_antenna_join_$(basename $(SPAN_JOIN_ODB)) \
	  H2R_ECO_IN=$(SPAN_JOIN_ODB) H2R_JOIN_STEM=check_antenna_join_$(basename $(SPAN_JOIN_ODB))

# The span's final GDS is its merged GDS with front-end fill where no cell
# stands, since the top's fill places none inside the span's outline
flow-span-final: flow-span-antenna-join
	$(STAGE) --stamp $(SPAN_STAMPS)/final --after $(SPAN_STAMPS)/antenna_join \
	  --outputs $(SPAN_RESULTS)/6_final.odb $(SPAN_RESULTS)/6_final.gds $(SPAN_RESULTS)/6_final.v \
	  --inputs $(H2R_ROOT)/flow/h2r_span/config.mk $(ROUTE_CONFIG) $(FINAL_NETLIST) \
	  -- $(SPAN_ORFS) do-finish do-gds $(FINAL_NETLIST_RUN)
	$(STAGE) --stamp $(SPAN_STAMPS)/fill --after $(SPAN_STAMPS)/final \
	  --outputs $(SPAN_RESULTS)/6_final.gds --inputs $(SCRIPTS)/top_fill.py \
	  -- klayout -b -r $(SCRIPTS)/top_fill.py -rd input=$(SPAN_RESULTS)/6_1_merged.gds \
	       -rd output=$(SPAN_RESULTS)/6_final.gds -rd top=h2r_span -rd scope=block \
	       -rd threads=$(NUM_CORES)

# Each corner's view is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output. SPAN_VIEW_STAGE=4_cts
# gives early views from the clock tree database, with placement parasitics,
# so that the top can be built while the span routes.
SPAN_VIEW_STAGE ?= 6_final
SPAN_VIEW_AFTER  = $(if $(filter 6_final,$(SPAN_VIEW_STAGE)),final,cts)

span-abstract: flow-span-$(SPAN_VIEW_AFTER)
	$(STAGE) --stamp $(SPAN_STAMPS)/abstract --after $(SPAN_STAMPS)/$(SPAN_VIEW_AFTER) \
	  --outputs $(SPAN_ABSTRACT)/h2r_span.lef $(SPAN_ABSTRACT)/h2r_span_slow.lib \
	            $(SPAN_ABSTRACT)/h2r_span_fast.lib $(SPAN_ABSTRACT)/h2r_span_typ.lib \
	  --inputs $(H2R_ROOT)/flow/h2r_span/config.mk $(SCRIPTS)/abstract.sh $(SCRIPTS)/write_views.tcl \
	            $(H2R_ROOT)/constraints/h2r_span/func.sdc \
	  -- $(H2R_ROOT)/flow/scripts/abstract.sh $(SPAN_RESULTS) $(SPAN_ABSTRACT) $(SCRIPTS)/write_views.tcl \
	       $(SPAN_VIEW_STAGE) $(SPAN_ORFS)

# ----------------------------------------------------------------------------
# h2r_top
# ----------------------------------------------------------------------------
.PHONY: flow-top-synth flow-top-plan flow-top-floorplan flow-top-gpl flow-top-place
.PHONY: flow-top-cts flow-top-grt flow-top-route flow-top-eco flow-top-antenna flow-top-antenna-join flow-top-hold-patch
.PHONY: flow-top-final top-seal top-fill
.PHONY: check-antenna-join

# SPAN_AS_BUILT=1 takes the span's views as they are, without bringing the
# span up to date first
TOP_NEEDS = $(if $(SPAN_AS_BUILT),,span-abstract)

flow-top-synth: $(TOP_NEEDS)
	$(STAGE) --stamp $(TOP_STAMPS)/synth --after $(SPAN_STAMPS)/abstract \
	  --outputs $(TOP_RESULTS)/1_synth.odb \
	  --inputs $(H2R_TOP_FILES) $(H2R_ROOT)/constraints/h2r_top/func.sdc \
	           $(H2R_ROOT)/flow/h2r_top/config.mk $(H2R_ROOT)/flow/scripts/synth.tcl \
	  -- $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

flow-top-plan: flow-top-synth
	$(STAGE) --stamp $(TOP_STAMPS)/plan --after $(TOP_STAMPS)/synth \
	  --outputs $(addprefix $(TOP_PLAN)/,floorplan.mk macros.tcl halos.tcl pads.tcl strips.tcl) \
	  --inputs $(TOP_PLANS) \
	  -- $(OPENROAD) -python -no_splash -exit $(H2R_ROOT)/flow/floorplan/top_plan.py \
	       --odb $(TOP_RESULTS)/1_synth.odb --out $(TOP_PLAN)

flow-top-floorplan: flow-top-plan
	$(STAGE) --stamp $(TOP_STAMPS)/floorplan --after $(TOP_STAMPS)/plan \
	  --outputs $(TOP_RESULTS)/2_floorplan.odb \
	  --inputs $(H2R_ROOT)/flow/h2r_top/config.mk $(FLOORPLAN_HOOKS) $(SCRIPTS)/pdn_top.tcl $(SCRIPTS)/cut_rows_top.tcl \
	           $(addprefix $(TOP_PLAN)/,floorplan.mk macros.tcl halos.tcl pads.tcl) \
	  -- $(TOP_ORFS) do-floorplan

flow-top-gpl: flow-top-floorplan
	$(STAGE) --stamp $(TOP_STAMPS)/gpl --after $(TOP_STAMPS)/floorplan \
	  --outputs $(TOP_RESULTS)/3_3_place_gp.odb \
	  --inputs $(H2R_ROOT)/flow/h2r_top/config.mk $(SCRIPTS)/scan_stitch_top.tcl \
	           $(SCRIPTS)/post_global_place_top.tcl $(TOP_PLAN)/strips.tcl \
	  -- $(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

flow-top-place: flow-top-gpl
	$(STAGE) --stamp $(TOP_STAMPS)/place --after $(TOP_STAMPS)/gpl \
	  --outputs $(TOP_RESULTS)/3_place.odb \
	  --inputs $(H2R_ROOT)/flow/h2r_top/config.mk $(SCRIPTS)/place.sh $(SCRIPTS)/pad_buffers_top.tcl \
	  -- $(SCRIPTS)/place.sh $(TOP_RESULTS) $(TOP_ORFS)

flow-top-cts: flow-top-place
	$(STAGE) --stamp $(TOP_STAMPS)/cts --after $(TOP_STAMPS)/place \
	  --outputs $(TOP_RESULTS)/4_cts.odb \
	  --inputs $(H2R_ROOT)/flow/h2r_top/config.mk $(SCRIPTS)/post_cts_top.tcl $(SCRIPTS)/top_flow_exceptions.tcl \
	           $(SCRIPTS)/dac_clock_tap.tcl \
	  -- $(TOP_ORFS) do-cts

# The stage's repair has no switch for hold, which a two-corner session
# misreads at the top (post_cts_top.tcl): a margin of -100 ns leaves it
# nothing to repair, and the ECO repairs hold one corner a session
TOP_GRT_HOLD_MARGIN = -100

flow-top-grt: flow-top-cts
	$(STAGE) --stamp $(TOP_STAMPS)/grt --after $(TOP_STAMPS)/cts \
	  --outputs $(TOP_RESULTS)/5_1_grt.odb \
	  --inputs $(H2R_ROOT)/flow/h2r_top/config.mk $(SCRIPTS)/fastroute.tcl $(SCRIPTS)/span_antennas.tcl \
	  -- $(TOP_ORFS) do-5_1_grt GLOBAL_ROUTE_ARGS='$(GRT_ARGS)' HOLD_SLACK_MARGIN=$(TOP_GRT_HOLD_MARGIN)

flow-top-route: flow-top-grt
	$(STAGE) --stamp $(TOP_STAMPS)/route --after $(TOP_STAMPS)/grt \
	  --outputs $(TOP_RESULTS)/5_route.odb \
	  --inputs $(H2R_ROOT)/flow/h2r_top/config.mk $(ROUTE_CONFIG) $(SCRIPTS)/decaps.tcl \
	  -- $(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The kit's seal ring, as large as the die, merged into the top's GDS
TOP_SEAL    = $(TOP_WORK)/seal/sealring.gds
SEALRING_PY = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py

top-seal: flow-top-plan
	$(STAGE) --stamp $(TOP_STAMPS)/seal --after $(TOP_STAMPS)/plan \
	  --outputs $(TOP_SEAL) --inputs $(TOP_PLAN)/plan.json $(SCRIPTS)/sealring.sh $(SCRIPTS)/sealring_check.py \
	  -- $(SCRIPTS)/sealring.sh $(TOP_PLAN)/plan.json $(SEALRING_PY) $(TOP_SEAL)

flow-top-eco: flow-top-route
	$(STAGE) --stamp $(TOP_STAMPS)/eco --after $(TOP_STAMPS)/route \
	  --outputs $(TOP_RESULTS)/5_4_eco.odb \
	  --inputs $(H2R_ROOT)/flow/h2r_top/config.mk $(ROUTE_CONFIG) $(ECO_SCRIPTS) \
	           $(SCRIPTS)/eco_top.sh $(SCRIPTS)/shift_flow_exceptions.tcl $(SCRIPTS)/decaps.tcl \
	           $(H2R_ROOT)/constraints/h2r_top/func.sdc $(H2R_ROOT)/constraints/h2r_top/shift.sdc \
	           $(SCRIPTS)/top_flow_exceptions.tcl \
	  -- env H2R_ECO_ROUNDS=$(TOP_ECO_ROUNDS) H2R_ECO_HOLD_CORNER='fast slow' H2R_ECO_FANOUT=8 H2R_ECO_NO_SPLIT=1 H2R_ECO_ALLOW_CONGESTION=1 \
	       H2R_ECO_HOLD_TRUNKS='$(TOP_ECO_HOLD_TRUNKS)' \
	       H2R_ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) H2R_ECO_CLOCK_FAR=$(TOP_ECO_CLOCK_FAR) \
	       $(SCRIPTS)/eco_top.sh $(TOP_RESULTS) $(TOP_STAMPS)/route $(SCRIPTS)/eco.tcl \
	       $(H2R_ROOT)/constraints/h2r_top/shift.sdc $(TOP_ORFS)

# The same at the top, where each gate that a span output drives also gets
# a diode beside it, the ECO's hold buffers too
flow-top-antenna: flow-top-eco
	$(STAGE) --stamp $(TOP_STAMPS)/antenna --after $(TOP_STAMPS)/eco \
	  --outputs $(TOP_RESULTS)/5_5_antenna.odb \
	  --inputs $(H2R_ROOT)/flow/h2r_top/config.mk $(ROUTE_CONFIG) $(ANTENNA_SCRIPTS) \
	           $(H2R_ROOT)/constraints/h2r_top/func.sdc \
	  -- env $(ANTENNA_ENV) H2R_ANTENNA_BLOCK=h2r_span $(SCRIPTS)/antenna_margin.sh $(TOP_RESULTS) $(TOP_ORFS)

# Each gate that a span output drives must have a diode joined to it at the
# span pin's layer or below (flow/scripts/antenna_join.tcl): the strict
# copy of the kit's antenna deck counts the span's own metal behind the pin,
# which the router does not see

flow-top-antenna-join: flow-top-antenna
	$(STAGE) --stamp $(TOP_STAMPS)/antenna_join --after $(TOP_STAMPS)/antenna \
	  --outputs $(TOP_RESULTS)/5_6_antenna_join.odb \
	  --inputs $(H2R_ROOT)/flow/h2r_top/config.mk $(ROUTE_CONFIG) $(ANTENNA_JOIN_SCRIPTS) \
	           $(H2R_ROOT)/constraints/h2r_top/func.sdc \
	  -- env H2R_ANTENNA_BLOCK=h2r_span $(SCRIPTS)/antenna_join.sh $(TOP_RESULTS) 5_5_antenna.odb 5_6_antenna_join \
	       $(TOP_ORFS)

# The same reading alone, on any of the top's routed databases (JOIN_ODB, in
# the top's results folder): it fails where a load has no joined diode
JOIN_ODB ?= 6_final.odb

check-antenna-join:
	env H2R_ANTENNA_BLOCK=h2r_span H2R_JOIN_CHECK_ONLY=1 $(TOP_ORFS) run \
	  RUN_SCRIPT=$(SCRIPTS)/antenna_join.tcl RUN_LOG_NAME_STEM=check_antenna_join_$(basename $(JOIN_ODB)) \
	  H2R_ECO_IN=$(JOIN_ODB) H2R_JOIN_STEM=check_antenna_join_$(basename $(JOIN_ODB))

# Register pins that get a delay cell in front of them on the routed
# database (flow/scripts/hold_patch.tcl), each for a hold miss that sign-off
# reads after the ECO has judged the path as met:
#   u_chip_regs.reg_rdata[27]: -0.007 ns at the fast corner in func and
#   shift on run 57, from u_ring_if.reg_addr[0]; its capture clock passes
#   the clock gate _1149_ 0.47 ns late, where the ECO's hold session read
#   the top's worst hold as +0.042 ns. The path's setup is on a register
#   read, with the capture clock late.
#   u_chip_regs.reg_rdata[1] scan data pin SCD: -0.0002 ns at the fast
#   corner in func and shift on run 57 in the flat timing of both levels
#   (make own-flat-timing), from u_chip_regs.bist_mode[1], a direct scan
#   chain link, which the top's sign-off alone reads as met. The link has
#   no logic, so its setup has a full cycle less a clock-to-output delay.
TOP_HOLD_PATCH      = u_chip_regs.reg_rdata\[27\]$$_DFFE_PN0P_/D \
                      u_chip_regs.reg_rdata\[1\]$$_DFFE_PN0P_/SCD
TOP_HOLD_PATCH_CELL = sg13g2_dlygate4sd3_1

flow-top-hold-patch: flow-top-antenna-join
	$(STAGE) --stamp $(TOP_STAMPS)/hold_patch --after $(TOP_STAMPS)/antenna_join \
	  --outputs $(TOP_RESULTS)/5_7_hold_patch.odb \
	  --inputs $(H2R_ROOT)/flow/h2r_top/config.mk $(ROUTE_CONFIG) $(SCRIPTS)/hold_patch.sh $(SCRIPTS)/hold_patch.tcl \
	           $(SCRIPTS)/eco_extract.tcl $(SCRIPTS)/decaps.tcl $(H2R_ROOT)/constraints/h2r_top/func.sdc \
	  -- env H2R_HOLD_PATCH='$(TOP_HOLD_PATCH)' H2R_HOLD_PATCH_CELL=$(TOP_HOLD_PATCH_CELL) \
	       $(SCRIPTS)/hold_patch.sh $(TOP_RESULTS) 5_6_antenna_join.odb $(TOP_ORFS)

flow-top-final: flow-top-hold-patch top-seal
	$(STAGE) --stamp $(TOP_STAMPS)/final --after $(TOP_STAMPS)/hold_patch $(TOP_STAMPS)/seal \
	  --outputs $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v \
	  --inputs $(H2R_ROOT)/flow/h2r_top/config.mk $(ROUTE_CONFIG) $(SPAN_RESULTS)/6_final.gds $(FINAL_NETLIST) \
	  -- $(TOP_ORFS) SEAL_GDS=$(TOP_SEAL) do-finish do-gds $(FINAL_NETLIST_RUN)

# Density fill, added to the final GDS alone (flow/scripts/top_fill.py)
TOP_FILLED = $(TOP_RESULTS)/6_final_filled.gds

top-fill: flow-top-final
	$(STAGE) --stamp $(TOP_STAMPS)/fill --after $(TOP_STAMPS)/final \
	  --outputs $(TOP_FILLED) --inputs $(SCRIPTS)/top_fill.py \
	  -- klayout -b -r $(SCRIPTS)/top_fill.py -rd input=$(TOP_RESULTS)/6_final.gds \
	       -rd output=$(TOP_FILLED) -rd threads=$(NUM_CORES)

# ----------------------------------------------------------------------------
# Checks for CI
# ----------------------------------------------------------------------------
.PHONY: ci-flow ci-checks ci-early ci-early-top flow-top-early-synth
.PHONY: check-floorplan check-floorplan-bad check-ci-bad

CI_LOG   = $(SPAN_WORK)/ci
CI_ODB   = $(SPAN_RESULTS)/3_3_place_gp.odb
CI_MODES = func shift bist
SLOW_LIBS = $(shell $(SPAN_ORFS) print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')

ci-flow: flow-span-gpl
	$(MAKE) -f $(H2R_ROOT)/flow/flow.mk ci-checks check-floorplan

# The span's constraints and taps on the database that CI placed
ci-early: flow-span-gpl
	cd $(H2R_ROOT) && signoff run signoff/h2r_span.toml --early $(CI_ODB) --out build/signoff-early/h2r_span

# The top's constraints on a netlist with the span as a black box, so that CI
# need not place the span. Without the span's views, paths into and out of
# the spans are not judged.
TOP_EARLY_WORK    = $(H2R_BUILD)/h2r_top_early
TOP_EARLY_NETLIST = $(TOP_EARLY_WORK)/results/ihp-sg13g2/h2r_top/base/1_2_yosys.v

flow-top-early-synth:
	$(STAGE) --stamp $(TOP_EARLY_WORK)/stamps/synth --outputs $(TOP_EARLY_NETLIST) \
	  --inputs $(H2R_TOP_FILES) $(filter $(H2R_ROOT)/rtl/span/%,$(H2R_SPAN_FILES)) \
	           $(H2R_ROOT)/constraints/h2r_top/func.sdc $(H2R_ROOT)/flow/h2r_top/config.mk \
	           $(H2R_ROOT)/flow/scripts/synth.tcl $(H2R_ROOT)/flow/scripts/black_box.tcl \
	  -- $(ORFS) DESIGN_CONFIG=$(H2R_ROOT)/flow/h2r_top/config.mk WORK_HOME=$(TOP_EARLY_WORK) \
	       SPAN_BLACK_BOX=1 do-yosys-canonicalize do-yosys

ci-early-top: flow-top-early-synth
	cd $(H2R_ROOT) && signoff run signoff/h2r_top.toml --early $(TOP_EARLY_NETLIST) --out build/signoff-early/h2r_top

# One session a mode, as sign-off reads them. An endpoint must be timed in
# some mode, and no constraint may print a message.
ci-checks:
	mkdir -p $(CI_LOG)
	for mode in $(CI_MODES); do \
	  SIGNOFF_MODE=$$mode H2R_ODB=$(CI_ODB) H2R_SDC=$(H2R_ROOT)/constraints/h2r_span/$$mode.sdc \
	    H2R_LIBS="$(SLOW_LIBS)" $(OPENROAD) -no_splash -exit -threads 1 \
	    $(H2R_ROOT)/flow/scripts/ci_checks.tcl > $(CI_LOG)/$$mode.log 2>&1 & \
	done; wait
	$(PYTHON) $(H2R_ROOT)/flow/scripts/ci_verdict.py $(foreach mode,$(CI_MODES),$(CI_LOG)/$(mode).log)

# The top's outline as top_plan.py derives it (flow/floorplan/outline.py),
# from the die of the span that CI planned, so that CI judges the top's die
# without building the span's views
CI_TOP_FLOORPLAN = $(CI_LOG)/top_floorplan.mk

check-floorplan:
	mkdir -p $(CI_LOG)
	$(SPAN_ORFS) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER > $(CI_LOG)/settings.txt
	$(PYTHON) $(H2R_ROOT)/flow/floorplan/outline.py --out $(CI_TOP_FLOORPLAN) --span-die \
	  $$($(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["die_um"])' $(SPAN_PLAN)/plan.json)
	$(OPENROAD) -python -no_splash -exit $(H2R_ROOT)/scripts/check_floorplan.py \
	  --odb $(CI_ODB) --settings $(CI_LOG)/settings.txt --stage gpl --top-floorplan $(CI_TOP_FLOORPLAN)

# The bad cases must fail: a pass here means the check has gone blind
check-floorplan-bad:
	@if $(OPENROAD) -python -no_splash -exit $(H2R_ROOT)/scripts/check_floorplan.py \
	    --def $(H2R_ROOT)/tests/cases/floorplan_bad/placed.def \
	    --settings $(H2R_ROOT)/tests/cases/floorplan_bad/settings.txt; then \
	  echo "check-floorplan-bad: the bad floorplan passed"; exit 1; \
	else \
	  echo "check-floorplan-bad: failed as expected"; \
	fi
	@if $(OPENROAD) -python -no_splash -exit $(H2R_ROOT)/scripts/check_floorplan.py \
	    --top-floorplan $(H2R_ROOT)/tests/cases/floorplan_bad/top_floorplan.mk; then \
	  echo "check-floorplan-bad: the top's outline of release 1.0 passed"; exit 1; \
	else \
	  echo "check-floorplan-bad: the top's outline of release 1.0 failed as expected"; \
	fi

check-ci-bad:
	mkdir -p $(CI_LOG)/bad
	H2R_ODB=$(CI_ODB) H2R_SDC=$(H2R_ROOT)/tests/cases/ci_bad/func.sdc H2R_LIBS="$(SLOW_LIBS)" \
	  $(OPENROAD) -no_splash -exit -threads 1 $(H2R_ROOT)/flow/scripts/ci_checks.tcl > $(CI_LOG)/bad/func.log 2>&1
	@if $(PYTHON) $(H2R_ROOT)/flow/scripts/ci_verdict.py $(CI_LOG)/bad/func.log; then \
	  echo "check-ci-bad: the bad constraints passed"; exit 1; \
	else \
	  echo "check-ci-bad: failed as expected"; \
	fi

# ----------------------------------------------------------------------------
# Worst paths and layout picture
# ----------------------------------------------------------------------------
.PHONY: span-paths span-picture top-picture routed-pictures ir-picture

PATH_STAGE ?= 3_place

span-paths:
	$(SPAN_ORFS) run RUN_SCRIPT=$(SCRIPTS)/report_paths.tcl RUN_LOG_NAME_STEM=paths \
	  H2R_STAGE=$(PATH_STAGE) H2R_STAGE_SDC=$(PATH_STAGE) H2R_PATHS=2000 \
	  H2R_REPORT=$(SPAN_WORK)/paths_$(PATH_STAGE).rpt
	$(PYTHON) $(SCRIPTS)/path_triage.py $(SPAN_WORK)/paths_$(PATH_STAGE).rpt 40

PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
               $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
               $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_*_bm_bist.lef)

span-picture:
	echo 'read_db $(SPAN_RESULTS)/3_place.odb; write_def $(SPAN_WORK)/3_place.def' > $(SPAN_WORK)/write_def.tcl
	$(OPENROAD) -no_splash -exit $(SPAN_WORK)/write_def.tcl
	klayout -b -r $(SCRIPTS)/layout_png.py -rd layout_def=$(SPAN_WORK)/3_place.def \
	  -rd lefs="$(PICTURE_LEFS)" -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  -rd out=$(H2R_ROOT)/runs/h2r_span_placed.png -rd width=240 -rd height=620

TOP_PICTURE_LEFS = $(filter-out %RM_IHPSG13_2P_%,$(PICTURE_LEFS)) \
                   $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
                   $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef $(SPAN_ABSTRACT)/h2r_span.lef

top-picture:
	echo 'read_db $(TOP_RESULTS)/3_place.odb; write_def $(TOP_WORK)/3_place.def' > $(TOP_WORK)/write_def.tcl
	$(OPENROAD) -no_splash -exit $(TOP_WORK)/write_def.tcl
	klayout -b -r $(SCRIPTS)/layout_png.py -rd layout_def=$(TOP_WORK)/3_place.def \
	  -rd lefs="$(TOP_PICTURE_LEFS)" -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  -rd out=$(H2R_ROOT)/runs/h2r_top_placed.png -rd width=500 -rd height=500

# Routed pictures of both levels, from their final GDS
KIT_LYP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

routed-pictures:
	klayout -b -r $(SCRIPTS)/gds_png.py -rd gds=$(SPAN_RESULTS)/6_final.gds -rd lyp=$(KIT_LYP) \
	  -rd out=$(H2R_ROOT)/runs/h2r_span_routed.png -rd width=320 -rd height=800
	klayout -b -r $(SCRIPTS)/gds_png.py -rd gds=$(TOP_RESULTS)/6_final.gds -rd lyp=$(KIT_LYP) \
	  -rd out=$(H2R_ROOT)/runs/h2r_top_routed.png -rd width=800 -rd height=800

# Static IR drop map of the chip from the top's sign-off run (its ir folder),
# on the die that the top's plan wrote, red at the top's 1% share
IR_DIE ?= $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA *= *//p' $(TOP_PLAN)/floorplan.mk 2>/dev/null))

ir-picture:
	@test -n "$(IR_DIE)" || { echo "ir-picture: no DIE_AREA in $(TOP_PLAN)/floorplan.mk"; exit 1; }
	$(PYTHON) $(H2R_ROOT)/scripts/ir_map.py --ir-dir $(H2R_ROOT)/build/signoff/h2r_top/ir --die $(IR_DIE) \
	  --volts 1.2 --limit-pct 1.0 --pixel 8 --out $(H2R_ROOT)/runs/h2r_top_ir_drop.png
