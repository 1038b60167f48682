# ============================================================================
# config.mk : OpenROAD-flow-scripts settings for h2r_span
# ============================================================================

export DESIGN_NAME     = h2r_span
export DESIGN_NICKNAME = h2r_span
export PLATFORM        = ihp-sg13g2

SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS     = RM_IHPSG13_2P_256x32_c2_bm_bist \
            RM_IHPSG13_2P_512x32_c2_bm_bist \
            RM_IHPSG13_2P_256x16_c2_bm_bist
PLAN_DIR  = $(H2R_BUILD)/h2r_span/plan

# ----------------------------------------------------------------------------
# Sources and libraries
# ----------------------------------------------------------------------------
export VERILOG_FILES      = $(H2R_SPAN_FILES)
export SDC_FILE           = $(H2R_ROOT)/constraints/h2r_span/func.sdc
export H2R_SDC            = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(ADDITIONAL_LIBS)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# Repair closes the slow and the fast corner together
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_SCRIPT           = $(H2R_ROOT)/flow/scripts/synth.tcl
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8630
export CLOCK_GATE_MIN_FLOPS   = 4
export CLOCK_GATE_TEST_ENABLE = scan_en
# Adders that skip the generic ABC pass of Yosys's fine step, by source line
# (flow/scripts/synth.tcl): that pass rebuilds their Kogge-Stone carry as a
# ripple carry. Unloaded at the slow corner, the precoder's accumulator (run
# 38's setup miss, -0.202 ns) takes 5.11 ns kept against 6.82 ns, and the
# echo lanes' sign-data update with its clamp (run 42's, -0.571 ns after its
# ECO) 5.44 ns against 6.22 ns.
export H2R_SYNTH_KEEP_ADDERS  = tx_encoder.sv:218 echo_lane.sv:187 echo_lane.sv:191 echo_lane.sv:193
# Registers kept one per instance (flow/scripts/synth.tcl): synthesis had
# merged the echo lanes' step registers, so that one lane's register fed both
# lanes' sign-data update across the lane column (run 43's setup miss), and
# it merged the BIST compare's control registers of both tap SRAMs and the
# history SRAM, so that lane 1's bist_bit fed the compares at the lane 0 tap
# SRAM and at u_hist, 600 um away (run 54's routed span: -2.269 ns at
# u_hist.bist_mismatch, through three sg13g2_buf_1 of 0.15 to 0.33 pF).
export H2R_SYNTH_KEEP_REGISTERS = *.u_lane.step_held *.bist_bit *.bist_background *.bist_check_b

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Die and core come from the plan that flow/floorplan/span_plan.py derives
# from the synthesized cell area.
-include $(PLAN_DIR)/floorplan.mk

export REMOVE_ABC_BUFFERS   = 1
export MAKE_TRACKS          = $(H2R_ROOT)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL        = $(H2R_ROOT)/flow/scripts/fastroute.tcl
export IO_CONSTRAINTS       = $(PLAN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL   = $(H2R_ROOT)/flow/scripts/scan_replace.tcl
export SCAN_ENABLE_PORT     = scan_en
export MACRO_PLACEMENT_TCL  = $(PLAN_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(PLAN_DIR)/halos.tcl
export TAPCELL_TCL          = $(H2R_ROOT)/flow/scripts/cut_rows.tcl
export STRIP_ROWS           = $(PLAN_DIR)/strip_rows.tcl
export MACRO_ROW_HALO       = 20
export PDN_TCL              = $(H2R_ROOT)/flow/scripts/pdn_span.tcl
export POST_PDN_TCL         = $(H2R_ROOT)/flow/scripts/check_grid.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Global placement is not timing driven with scan on this platform
export PLACE_DENSITY          = $(SPAN_PLACE_DENSITY)
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export H2R_CHANNELS           = $(PLAN_DIR)/channels.tcl
export POST_GLOBAL_PLACE_TCL  = $(H2R_ROOT)/flow/scripts/post_global_place.tcl
export SCAN_CHAIN_PORTS       = scan_in scan_out
export SCAN_BAND_UM           = 30
# Margins: run 23 lost 0.46 ns of setup from the tree to global route and
# antenna repair, missed hold by 25 ps at sign-off after a 50 ps margin, and
# broke slew and capacitance limits on the long crossing nets.
export HOLD_SLACK_MARGIN      = 0.1
export SETUP_SLACK_MARGIN     = 0.2
export CAP_MARGIN             = 20
export SLEW_MARGIN            = 20
export TNS_END_PERCENT        = 100

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 60
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(H2R_ROOT)/flow/scripts/post_cts.tcl
# Decap cells in the free rows before detailed routing, as at the top: under
# the filler cells that the span's free rows held no front-end fill may go,
# and the chip's GatPoly density read 14.03% against GFil.g's 15% (top run
# 39), with the spans half of the die
export PRE_DETAIL_ROUTE_TCL   = $(H2R_ROOT)/flow/scripts/decaps.tcl
export H2R_DECAP_CELLS        = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5
