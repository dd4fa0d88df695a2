# Genzano-LFC sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Planned size: a ceiling at twice the estimate of 50,000 placed cells
cells = 100000

# axi_clk is clk divided by two outside the block, so no clock is asynchronous
related_clocks = [["clk", "axi_clk"]]

[limits]
ir_drop_pct = 3

# Signals up to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# No power is added to the SRAMs. Their Liberty already gives each 6.2 mW on
# the RGBA8 workload, more than the 2.5 mW at full load that the
# specification takes, and anything named here would come on top.

# Clocks in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.027]

# Scan shift and capture from the tester at 200 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# L1 sectors, both directions
[[timing.port]]
name = ["l1_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Descriptors, both directions
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Register writes, both directions
[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# AXI4-Lite, half of the axi_clk period
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every port in shift and capture, as the tester drives it
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every other port in functional mode, and drive and load everywhere
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Outline at RTL freeze: the bounding box of the L at 46% utilization,
# 183.6 by 131.76 um
[[goal]]
figure = "die_area_um2"
max = 24192

# Sustained RGBA8 throughput at 16 lanes: one warp every 8 cycles, within 5%
[[goal]]
figure = "bench_rgba8_cycles_per_warp"
max = 8.4
