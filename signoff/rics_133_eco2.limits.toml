# Hornstone-RICS sign-off limits of ECO 2 (photon counter under the detector mask) at 133 MHz: the limits of the 133 MHz block unchanged
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 30,000 instances; this is the ceiling
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks, setup uncertainty 3% of each period, hold 50 ps; clk_core at the 133 MHz grade
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_tdc"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# photon port, clk_tdc
[[timing.port]]
name = "ph_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# result stream, clk_core
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# APB, pclk; the controller is across the die
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# the line goal of the 120 MHz block, 33,792 clk_core cycles a line: 253.4 us at 7.5 ns, a 0.99 us pixel dwell
[[goal]]
figure = "bench_line_cycles"
max = 33792

# outline at RTL freeze: 52% starting utilization in a core near 4.5:1 (die 3,870.16 x 882.0 um)
[[goal]]
figure = "die_area_um2"
max = 3414000
