# h2r_span: one span, hardened once and placed twice at the top
include = "signoff/h2r_span.limits.toml"
design = "designs/h2r_span.json"

[files]
synth = "build/flow/h2r_span/results/ihp-sg13g2/h2r_span/base/1_2_yosys.v"
odb   = "build/flow/h2r_span/results/ihp-sg13g2/h2r_span/base/6_final.odb"
gds   = "build/flow/h2r_span/results/ihp-sg13g2/h2r_span/base/6_final.gds"

# Corners: the span is tested where it stands, in the top's testbench, whose
# pads need the kit's pad views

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
sdc  = ["constraints/h2r_span/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/h2r_span/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/h2r_span/bist.sdc"]

# Port budgets, the project's own. Every interface port is registered on both
# sides, and the top's wire to it crosses at most the center channel and one
# span width, so the outside gets 5.0 ns of the 8.63 ns period. rst_n comes
# unregistered from the top's reset synchronizer and leaves the span 5.6 ns
# for its own reset tree. The least input delay is zero in every mode, so that
# the span holds at its inputs whatever the top's wire.

[[timing.port]]
name     = "rst_n"
modes    = ["func", "bist"]
input_ns = [0.0, 3.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = "*"
modes     = ["func", "bist"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "sg13g2_buf_4"
load_ff   = 100

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 100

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

# Structure

[[allow]]
what   = "constant_output"
names  = ["dac_word[0]", "dac_word[1]", "dac_word[2]", "dac_word[3]"]
reason = "the DAC word is the 12-bit transmit sample followed by four zero bits (H2R Regenerator Design Specification, section 2.6)"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no span register field is wider than 24 bits (H2R Regenerator Interface, section 4)"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the span's functional logic does not use it, and the flow's scan chain shifts on scan_en alone"

# Scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the RTL ties scan_out low"
