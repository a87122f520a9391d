# Puccoon-DSC, flat ASAP7 macro: the specification's limits
kind = "block"
kit = "asap7"

# planned size 85,000 cells; ceiling at twice that
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# NPU clock, met at SS 0.63 V 100 C and FF
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.741
uncertainty_ns = [0.008, 0.022]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# input stream from the adjacent activation-memory controller
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# output stream to the adjacent activation-memory controller
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# status to the adjacent controller
[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# reset from the NPU's reset controller
[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan enable from the tester
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan data from and to the tester at 100 MHz
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# every other port in either mode
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# SRAM power at the workload, per instance
[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x256 = 5.0

# steady-state cycles per eight-position block, 128 expanded by 32 output channels at four lanes
[[goal]]
figure = "bench_block_cycles"
max = 1024

# steady-state cycles per block where blocks span two output rows: e x oc / 4
# 256 expanded by 24 output channels, w_out 6
[[goal]]
figure = "bench_block_cycles_256x24"
max = 1536

# 256 expanded by 64 output channels, w_out 6
[[goal]]
figure = "bench_block_cycles_256x64"
max = 4096

# 128 expanded by 32 output channels, w_out 4
[[goal]]
figure = "bench_block_cycles_128x32_w4"
max = 1024

# outline fixed at RTL freeze: a square of side 259.20 um, bounding box 67,184.64 um2
[[goal]]
figure = "die_area_um2"
max = 67185
