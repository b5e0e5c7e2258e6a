# Haweswater-FDP face-detection region pruner: the specification's limits

kind = "block"
kit = "asap7"

# planned size: the first synthesis gave about 97,500 cells at 24 lanes, against an estimate of 50,000
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static IR drop at the slow corner, with the estimated macro powers
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_64x256 = 5.0
macro_mw.fakeram7_128x64 = 2.0

# clocks in the functional mode: core at 1.06 GHz, control at half rate
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 1.887
uncertainty_ns = [0.008, 0.028]

# scan shift runs every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# pixel stream from the abutting ISP
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# candidate stream to the NoC bridge
[[timing.port]]
name = ["cand_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# AXI4-Lite host port on the control clock
[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 0.950]
output_ns = [0.0, 0.950]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# clocks, resets and test ports in the functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every port during scan shift: 40% of the 10 ns shift period outside the block
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained array rates: 64 cycles a window position and 1,024 a crop at 32 lanes, scaling as 32/LANES
[[goal]]
figure = "window_rate"
value = "bench_window_cycles * bench_lanes / 2048.0"
max = 1.0

[[goal]]
figure = "crop_rate"
value = "bench_crop_cycles * bench_lanes / 32768.0"
max = 1.0

# outline fixed at RTL freeze: 248.67 x 165.78 um, the 3:2 rectangle that 54% starting utilization gives
[[goal]]
figure = "die_area_um2"
max = 41230.0
