# Top level, speed grade 2: specification limits
kind = "block"
kit = "asap7"
cells = 32000
related_clocks = [["clk_core", "clk_cfg"]]

[timing]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.88582
uncertainty_ns = [0.010, 0.02658]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.77164
uncertainty_ns = [0.010, 0.05315]

[[timing.clock]]
name = "clk_lnk*"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.010, 0.02824]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.040, 0.612]
output_ns = [0.0, 0.612]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pcs*"
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "trig_in*"
modes = ["func"]
input_ns = [0.0, 0.443]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.706]
output_ns = [0.0, 0.706]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 5.0

[[goal]]
figure = "bench_line_rate_pct"
min = 100

[[goal]]
figure = "bench_merge_rate_pct"
min = 100

# Outline of grade 1: 52% utilization with the partition column, the SRAMs and the top's own cells
[[goal]]
figure = "die_area_um2"
min = 112800
max = 115100
