# Channel partition, speed grade 2: specification limits
kind = "block"
kit = "asap7"
cells = 48000

[timing]

[[timing.clock]]
name = "clk_lnk"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.010, 0.02824]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.88582
uncertainty_ns = [0.010, 0.02658]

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

# Outline of grade 1: 54% utilization at 2.5:1
[[goal]]
figure = "die_area_um2"
min = 9590
max = 9780
