# gec-1600: the specification's limits for the 1.6 GHz speed grade of the flat
# block: the core clock at one quarter of the LPDDR5-6400 data rate, and the
# AXI4-Lite clock at half of it. Every other limit is that of gec: the same
# corners, uncertainty, port budgets, drop, layers, outline and throughput.
kind = "block"
kit = "asap7"

# planned size, twice the estimate of 60,000 placed cells at L = 64
# (the first estimate of 75,000 was corrected after the first synthesis)
cells = 120000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis, an estimate given by the requirements
[power.macro_mw]
fakeram7_2048x39 = 5.0
fakeram7_256x256 = 5.0
fakeram7_64x256 = 3.0
fakeram_256x128 = 3.0
fakeram7_256x32 = 3.0

# core clock, 1.6 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.022]

# AXI4-Lite clock, 800 MHz, core clock divided by two outside the block
[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.250
uncertainty_ns = [0.008, 0.022]

# scan shift, 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# node stream, west edge: the octree builder is close
[[timing.port]]
name = "s_axis_node_*"
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# coded stream, east edge: the DMA port is far
[[timing.port]]
name = "m_axis_code_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# AXI4-Lite, north edge, against axil_clk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# clocks, core reset and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# sustained throughput of the workload run at L = 64
[[goal]]
figure = "bench_cycles_per_symbol"
max = 160

# the outline of gec, so that the speed grade drops into the same place:
# 1.5:1, fixed at RTL freeze for 66% utilization of the frozen design
[[goal]]
figure = "die_area_um2"
min = 51000
max = 51400
