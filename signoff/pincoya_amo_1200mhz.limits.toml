kind = "block"
kit = "asap7"
cells = 34000                      # twice the top's estimate of 17,000

[limits]
ir_drop_pct = 2.0                  # top's share of 2.4% at peak power (3% at 1.25 times peak); the slice has 0.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 2.83 }   # 2.5 mW at 1.0625 GHz, scaled with the clock

# CLK 1.2 GHz and RCLK 200 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func", "slices_off"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["rclk"]
modes = ["func", "slices_off"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk", "rclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets keep the share of the cycle that they have at 941 ps (router
# 376, load-store 470, banks 330 ps), scaled to 833 ps and rounded up.

# router
[[timing.port]]
name = ["rtr*"]
modes = ["func", "slices_off"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# load-store
[[timing.port]]
name = ["ls_*"]
modes = ["func", "slices_off"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]

# banks
[[timing.port]]
name = ["bk*"]
modes = ["func", "slices_off"]
input_ns = [0.0, 0.293]
output_ns = [0.0, 0.293]

# register port
[[timing.port]]
name = ["reg_*"]
modes = ["func", "slices_off"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# tester timing in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_atomics_per_cycle"
min = 4.0

[[goal]]
figure = "bench_same_address_per_cycle"
min = 1.0

[[goal]]
figure = "bench_translations_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_uncontended_latency_cycles"
max = 13

# outline at RTL freeze: 361.8 x 180.9 um (2:1), from the slices at 58% utilization, 8 um channels and the spine
[[goal]]
figure = "die_area_um2"
max = 65500
