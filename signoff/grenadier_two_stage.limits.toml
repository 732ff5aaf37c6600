# Grenadier-SSBI two-stage derivative, top level: the specification's limits
# The same ports, clocks, modes and budgets as the one-stage top; the stage blocks are the release 1.0 stage.
kind = "block"
kit = "asap7"
# The top's own cells, without the two stage blocks: about 11,500 expected; the size check allows 1.5 times this
cells = 15000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The register files sit inside the stage block, whose power comes from its own run
[power]
macro_mw.fakeram_256x64 = 2.0

# Clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 1.77778
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["lane0_strobe", "lane1_strobe", "lane2_strobe"]
modes = ["func"]
period_ns = 1.77778
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# Ports

# Data valid 290 ps either side of each strobe edge at the pins
[[timing.port]]
name = ["lane*_data", "lane*_start"]
modes = ["func"]
input_ns = [0.290, 0.599]
against = "pin"
both_edges = true

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["s_axil_*", "core_rst_n", "ctrl_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and latency from the bench's workload run

[[goal]]
figure = "bench_cycles_per_block"
max = 256

[[goal]]
figure = "bench_latency_cycles"
max = 1300

# Outline: a 2:1 die; its area joins once the floorplan is placed at 54% starting utilization

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.95
max = 2.05
