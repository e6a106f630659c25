kind = "block"
kit = "asap7"
cells = 160000                 # ceiling: twice the 80,000-cell estimate

[limits]
ir_drop_pct = 2                # static drop per rail

[routing]
top_layer = "M7"               # signals M1 to M7; the top owns every third M7 track
top_supply_layer = "M9"        # M8 and M9 carry power

[power.macro_mw]               # IR analysis assumption per macro
fakeram_256x64 = 1.5
fakeram_256x128 = 1.5
fakeram7_256x32 = 1.5
fakeram7_64x28 = 0.4

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.010, 0.0214]

[[timing.clock]]
name = "clk_host"
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.010, 0.0428]

[[timing.clock]]
name = "clk_mgmt"
modes = ["func"]
period_ns = 2.856
uncertainty_ns = [0.010, 0.0857]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORT BUDGETS
[[timing.port]]
name = ["ha_*", "hb_*"]        # host ports, clk_host
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.570]

[[timing.port]]
name = ["fab_*"]               # fabric port, clk_core
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["evt_*"]               # event ring, clk_mgmt
modes = ["func"]
input_ns = [0.0, 1.290]
output_ns = [0.0, 1.290]

[[timing.port]]
name = ["clk_align"]           # divider alignment pulse, clk_core
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["*"]                   # scan shift, scan_clk
modes = ["shift"]
input_ns = [0.0, 1.290]
output_ns = [0.0, 1.290]

[[timing.port]]
name = ["*"]                   # drivers and loads, every mode
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# GOALS
[[goal]]
figure = "bench_egress_gbps"   # one 256-bit beat per core cycle to the fabric
min = 358.0

[[goal]]
figure = "bench_ingress_gbps"  # one 256-bit beat per core cycle from the fabric
min = 358.0

[[goal]]
figure = "bench_egress_latency_cycles"   # host port to first fabric beat, no contention
max = 9
