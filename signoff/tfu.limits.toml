# Fanon-TFU limits, flat macro tfu
kind = "block"
kit = "asap7"

# Ceiling at twice the estimated 48,000 placed cells, because synthesis
# settings alone move the count by half.
cells = 96000

[limits]
ir_drop_pct = 3.0

# Signals up to M7, supplies on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power assumed for static IR drop
[power]
macro_mw = { fakeregfile_128x64 = 1.5, fakeregfile_64x64 = 1.0 }

# Functional clocks at SS 0.63 V 100 C
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz or faster
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Functional port budgets, each interface in both directions
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["tex_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.889]
output_ns = [0.0, 0.889]

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.444]

# Scan ports in every mode, and every port in shift, at half the period
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Four 128x64 and five 64x64 SRAMs
[[goal]]
figure = "macro_area_um2"
min = 2293.9
max = 2294.1

# Sustained workload at four lanes
[[goal]]
figure = "bench_quads32_per_kcycle"
min = 1000

[[goal]]
figure = "bench_quads64_per_kcycle"
min = 500

# Last texel word accepted to result on the port
[[goal]]
figure = "bench_latency_cycles"
max = 12

# Outline fixed at RTL freeze: 2:1 core 198.774 x 99.360 um at 46% of the
# frozen synthesis (cells, scan flops and macros), 2.16 um die margin, so
# die 203.094 x 103.680 um
[[goal]]
figure = "die_area_um2"
min = 20950
max = 21160
