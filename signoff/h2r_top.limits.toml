# h2r_top: the H2R regenerator chip, pad ring and top level
kind = "block"
kit = "ihp-sg13g2"
cells = 6000                   # twice the planned 3,000 of the top's own logic

[limits]
ir_drop_pct = 1.0              # share of 1.6% at full load (2% at 1.25x), with 0.6% in each h2r_span

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Clocks

[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 8.6296             # 115.88 MHz, 224 cycles a symbol
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_conv"
modes = ["func", "bist"]
period_ns = 61.035             # 16.384 MHz AFE crystal
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "bist"]
period_ns = 80.0               # 12.5 MHz register ring
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_dac_*"
modes = ["func", "bist"]
period_ns = 241.63             # clk_core divided by 28, forwarded to the DACs
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0               # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.26]

# Ports, at the pads

[[timing.port]]
name = "adc_*"
modes = ["func", "bist"]
input_ns = [0.0, 24.0]         # against clk_conv

[[timing.port]]
name = "dac_*"
modes = ["func", "bist"]
output_ns = [0.0, 100.0]       # against the forwarded clock at its pad
against = "pin"

[[timing.port]]
name = "ring_*"
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 10.0]         # scan ports, and every port in shift
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 5000                 # board load

# Throughput and latency, from the testbench

[[goal]]
figure = "bench_echo_sample_cycles"
max = 112.0

[[goal]]
figure = "bench_decision_cycles"
max = 224.5

[[goal]]
figure = "bench_latency_symbols"
max = 40.0

# Outline at RTL freeze: 2,504,569 um2 of cells and SRAMs at 52% core
# utilization gives a square core of 2,194.6 um; with the pad ring's 340 um
# a side the square die is 2,874.6 um

[[goal]]
figure = "die_area_um2"
max = 8.27e6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true
