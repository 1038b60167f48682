# h2r_top: the H2R regenerator chip, pad ring and top level
include = "signoff/h2r_top.limits.toml"
design = "design.json"

[vars]
span = "build/flow/h2r_span"

[files]
synth = "build/flow/h2r_top/results/ihp-sg13g2/h2r_top/base/1_2_yosys.v"
odb   = "build/flow/h2r_top/results/ihp-sg13g2/h2r_top/base/6_final.odb"
gds   = "build/flow/h2r_top/results/ihp-sg13g2/h2r_top/base/6_final_filled.gds"

# Corners: the kit's pad views join each corner's standard cells

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/h2r_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/h2r_top/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/h2r_top/bist.sdc"]

# Spans, hardened once and placed twice. Each corner's view is written from
# the span's own layout in a session of its own.

[[macro]]
name = "h2r_span"
lef  = "$span/abstract/h2r_span.lef"
gds  = "$span/results/ihp-sg13g2/h2r_span/base/6_final.gds"

[macro.lib]
slow    = "$span/abstract/h2r_span_slow.lib"
typical = "$span/abstract/h2r_span_typ.lib"
fast    = "$span/abstract/h2r_span_fast.lib"

# SRAMs, from the kit. Its fast view is characterised at -55 C, so the fast
# role names that file.

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name  = "RM_IHPSG13_2P_256x16_c2_bm_bist"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x16_c2_bm_bist.gds"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v"]

[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib"

# Crossings

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "asserted asynchronously and released through reset_sync in each clock domain"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan mode bypasses the reset synchronizers so that the tester drives every reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_adc_a.toggle_q", "u_adc_b.toggle_q", "u_ring_if.request_toggle_q", "u_ring_if.overrun_toggle_q",
          "u_ring_if.response_toggle_q", "u_chip_regs.adc_reset", "u_chip_regs.irq"]
reason = "toggle handshakes and level signals, each through a two-stage sync_bit"

[[crossing]]
scheme = "qualified"
from   = ["u_adc_a.held_q", "u_adc_b.held_q"]
reason = "ADC sample held from its toggle until clk_core captures it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_if.frame_q"]
reason = "ring frame held from the request toggle until the response returns"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_if.response_rdata", "u_ring_if.response_error"]
reason = "response held from its toggle until clk_ring captures it on the synchronized toggle"

[[crossing]]
scheme = "other"
from   = ["u_span_a.dac_word", "u_span_b.dac_word"]
reason = "registered span outputs on the gated clk_core; the DAC clock is clk_core divided by 28 and the top times the path as synchronous"

# Output pads

# The board load of 5 pF is above the max_capacitance of every output pad at
# the slow corner (2.6 pF for the 30 mA pad) but inside its delay tables,
# which reach 10 to 30 pF. Each output pad's pad pin is held to those tables.
[[timing.macro_pin]]
name = ["u_pad_ring.u_pad_dac_a_data0/pad",
        "u_pad_ring.u_pad_dac_a_data1/pad",
        "u_pad_ring.u_pad_dac_a_data2/pad",
        "u_pad_ring.u_pad_dac_a_data3/pad",
        "u_pad_ring.u_pad_dac_a_frame/pad",
        "u_pad_ring.u_pad_dac_a_clk/pad",
        "u_pad_ring.u_pad_dac_b_data0/pad",
        "u_pad_ring.u_pad_dac_b_data1/pad",
        "u_pad_ring.u_pad_dac_b_data2/pad",
        "u_pad_ring.u_pad_dac_b_data3/pad",
        "u_pad_ring.u_pad_dac_b_frame/pad",
        "u_pad_ring.u_pad_dac_b_clk/pad",
        "u_pad_ring.u_pad_ring_out_data/pad",
        "u_pad_ring.u_pad_ring_out_frame/pad",
        "u_pad_ring.u_pad_ring_irq/pad",
        "u_pad_ring.u_pad_scan_out0/pad",
        "u_pad_ring.u_pad_scan_out1/pad"]
reason = "5 pF board load on every output, within the 30 mA pad's tables and above its max_capacitance"

# Scan

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) between clock domains in the scan chains, open while their launching clock is low"

# The top's chains reach the spans' scan_in pins through the top's own scan
# flops after stitching, where the RTL wires them to the scan_in pads. Both
# pins are read only while scan_en is 1, so the functional comparison holds
# them at 0; the chains themselves are flushed by the scan simulation.
[[inserted]]
hold   = { scan_en = 0, "u_span_a/scan_in" = 0, "u_span_b/scan_in" = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the RTL ties scan_out low and wires the spans' scan_in to the pads"
