# ============================================================================
# config.mk : OpenROAD-flow-scripts settings for h2r_top
# ============================================================================

export DESIGN_NAME     = h2r_top
export DESIGN_NICKNAME = h2r_top
export PLATFORM        = ihp-sg13g2

IO_DIR    = $(PLATFORM_DIR)
SPAN_VIEW = $(H2R_BUILD)/h2r_span/abstract
PLAN_DIR  = $(H2R_BUILD)/h2r_top/plan

# ----------------------------------------------------------------------------
# Sources and libraries
# ----------------------------------------------------------------------------
# Both spans are the placed span's abstract: its LEF and one Liberty view a
# corner, each written in a session of its own.
export VERILOG_FILES      = $(H2R_TOP_FILES)
export SDC_FILE           = $(H2R_ROOT)/constraints/h2r_top/func.sdc
export H2R_SDC            = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

SPAN_GDS  = $(H2R_BUILD)/h2r_span/results/ihp-sg13g2/h2r_span/base/6_final.gds
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS     = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
            RM_IHPSG13_2P_256x16_c2_bm_bist
SPAN_LEF  = $(SPAN_VIEW)/h2r_span.lef
SPAN_TYP  = $(SPAN_VIEW)/h2r_span_typ.lib
SPAN_SLOW = $(SPAN_VIEW)/h2r_span_slow.lib
SPAN_FAST = $(SPAN_VIEW)/h2r_span_fast.lib

# SPAN_BLACK_BOX=1 synthesizes the top without the span's views, for the
# early check of the top's constraints in CI. The span's ports then come from
# its RTL, and the netlist cannot be floorplanned. The front end elaborates
# the black box's body all the same, so it reads the SRAMs' typical views.
SRAM_TYP = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

ifeq ($(SPAN_BLACK_BOX),1)
  export VERILOG_FILES          += $(filter $(H2R_ROOT)/rtl/span/%,$(H2R_SPAN_FILES))
  export SYNTH_BLACKBOXES        = h2r_span
  export SYNTH_CANONICALIZE_TCL  = $(H2R_ROOT)/flow/scripts/black_box.tcl
  SPAN_LEF  =
  SPAN_TYP  = $(SRAM_TYP)
  SPAN_SLOW =
  SPAN_FAST =
endif

export ADDITIONAL_LEFS = $(SPAN_LEF) $(IO_DIR)/lef/sg13g2_io.lef $(IO_DIR)/lef/bondpad_70x70.lef
# The span's GDS holds its SRAMs
export ADDITIONAL_GDS  = $(IO_DIR)/gds/sg13g2_io.gds $(IO_DIR)/gds/bondpad_70x70.gds $(SPAN_GDS)
export ADDITIONAL_LIBS = $(SPAN_TYP) $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(SPAN_SLOW)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(SPAN_FAST)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)
export LIB_FILES      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)

# The platform would add the pad views a second time
export LOAD_ADDITIONAL_FILES = 0

# ABC would take input pads for buffers
export DONT_USE_CELLS += sg13g2_IOPad*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_SCRIPT           = $(H2R_ROOT)/flow/scripts/synth.tcl
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8630
export CLOCK_GATE_MIN_FLOPS   = 4
export CLOCK_GATE_TEST_ENABLE = scan_en_p2c

# ----------------------------------------------------------------------------
# Floorplan and pad ring
# ----------------------------------------------------------------------------
-include $(PLAN_DIR)/floorplan.mk

export FOOTPRINT_TCL        = $(PLAN_DIR)/pads.tcl
export POST_FLOORPLAN_TCL   = $(H2R_ROOT)/flow/scripts/scan_replace.tcl
export SCAN_ENABLE_NET      = scan_en_p2c
export REMOVE_ABC_BUFFERS   = 1
export MAKE_TRACKS          = $(H2R_ROOT)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL        = $(H2R_ROOT)/flow/scripts/fastroute.tcl
export MACRO_PLACEMENT_TCL  = $(PLAN_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(PLAN_DIR)/halos.tcl
export TAPCELL_TCL          = $(H2R_ROOT)/flow/scripts/cut_rows_top.tcl
# The spans fill the core's height but for 60 um, so their halos are set
# here: the platform's 40 um would not fit
export MACRO_ROW_HALO       = 10
# Rows above and below the spans, for buffers on the nets that go round
# them (flow/scripts/cut_rows_top.tcl)
export H2R_ROW_HALO_Y       = 3
export MACRO_PLACE_HALO     = 10 10
export PDN_TCL              = $(H2R_ROOT)/flow/scripts/pdn_top.tcl
export POST_PDN_TCL         = $(H2R_ROOT)/flow/scripts/check_grid.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.55
export DONT_BUFFER_PORTS      = 1
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(H2R_ROOT)/flow/scripts/post_global_place_top.tcl
export H2R_TOP_STRIPS         = $(PLAN_DIR)/strips.tcl
export PRE_RESIZE_TCL         = $(H2R_ROOT)/flow/scripts/pad_buffers_top.tcl
export SCAN_TOP_SPANS         = u_span_a u_span_b
export SCAN_BAND_UM           = 30
export HOLD_SLACK_MARGIN      = 0.08
export SETUP_SLACK_MARGIN     = 0.1
export CAP_MARGIN             = 20
export SLEW_MARGIN            = 20

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 60
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(H2R_ROOT)/flow/scripts/post_cts_top.tcl
export H2R_LEAF_REACH         = 200
export H2R_FLOW_EXCEPTIONS    = $(H2R_ROOT)/flow/scripts/top_flow_exceptions.tcl
export PRE_GLOBAL_ROUTE_TCL   = $(H2R_ROOT)/flow/scripts/span_antennas.tcl
export PRE_DETAIL_ROUTE_TCL   = $(H2R_ROOT)/flow/scripts/decaps.tcl
export H2R_DECAP_CELLS        = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5
