kind = "block"
kit = "asap7"
cells = 44000                      # twice the slice's estimate of 22,000

[limits]
ir_drop_pct = 0.4                  # slice's share of 2.4% at peak power (3% at 1.25 times peak); the top has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# CLK 1.2 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline at RTL freeze: 68.148 x 51.3 um, the slice at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 3500
