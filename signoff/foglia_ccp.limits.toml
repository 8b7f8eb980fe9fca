# Foglia-CCP: the specification's limits for the flat block
kind = "block"
kit = "asap7"
# Ceiling: twice the planned 50,000 placed instances
cells = 100000

[limits]
ir_drop_pct = 3.0

# Clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.2047
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.4094
uncertainty_ns = [0.008, 0.036]

# Scan shift at 200 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.036]

# Completion interface, west edge
[[timing.port]]
name = "cmp_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

# Descriptor interface, east edge
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# AXI4-Lite, north edge, on the AXI clock
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.08]
output_ns = [0.0, 1.08]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR drop at the slow corner, with the stated macro powers
[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 4.0, fakeram7_256x32 = 2.5 }

# Throughput and latency from the testbench's workload
[[goal]]
figure = "bench_completion_interval"
max = 2.0

[[goal]]
figure = "bench_descriptor_interval"
max = 2.0

[[goal]]
figure = "bench_same_flow_interval"
max = 4.0

[[goal]]
figure = "bench_link_latency"
max = 28

# Outline fixed at RTL freeze: 1.4:1 at 54% starting utilization
# (die 211.248 x 152.280 um)
[[goal]]
figure = "die_area_um2"
max = 32200
