# Channel partition: specification limits
kind = "block"
kit = "asap7"
cells = 48000

[timing]

[[timing.clock]]
name = "clk_lnk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.010, 0.02824]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at RTL freeze: 54% utilization at 2.5:1 (62.91 x 153.90 um)
[[goal]]
figure = "die_area_um2"
min = 9590
max = 9780
