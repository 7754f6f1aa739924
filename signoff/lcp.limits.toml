# Gibbsite-LCP, the specification's limits for the flat block lcp
kind = "block"
kit = "asap7"

# planned size about 50,000 cells with four correction units; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power for the drop analysis, per instance
[power]
macro_mw = { fakeregfile_64x64 = 3.0, fakeregfile_128x64 = 4.0, fakeram7_256x32 = 2.0 }

# clocks by mode, where the first entry that matches binds
# ddr8400 is the faster speed grade, DDR5-8400 behind the DFI 1:4 PHY, with clk_a at 1.05 GHz (952 ps)
[[timing.clock]]
name = ["cfg_clk"]
modes = ["ddr8400"]
period_ns = 1.904
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["ddr8000"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["ddr6400"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_b"]
modes = ["ddr8400", "ddr8000", "scan_shift"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]
optional = true

[[timing.clock]]
name = ["clk_a"]
modes = ["ddr6400", "scan_shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]
optional = true

[[timing.clock]]
name = ["scan_clk"]
modes = ["ddr8400", "ddr8000", "ddr6400"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]
optional = true

[[timing.clock]]
name = ["*"]
modes = ["ddr8400"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["ddr8000"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["ddr6400"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# port budgets: the outside share of the port clock's period, scaled with the rate
[[timing.port]]
name = ["dfi0_*", "dfi1_*"]
modes = ["ddr8400", "ddr8000", "ddr6400"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["sch_*"]
modes = ["ddr8400", "ddr8000", "ddr6400"]
input_pct = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name = ["host_*"]
modes = ["ddr8400", "ddr8000", "ddr6400"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["axi_*"]
modes = ["ddr8400", "ddr8000", "ddr6400"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["ddr8400", "ddr8000", "ddr6400"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# throughput with returns in tag order and reordered, and latency, from the testbench's workload run
[[goal]]
figure = "bench_cycles_per_read"
max = 2.0

[[goal]]
figure = "bench_cycles_per_read_reordered"
max = 2.0

[[goal]]
figure = "bench_read_latency"
max = 13

# outline at RTL freeze: the L's bounding box, W = 248.832 um by H = 155.520 um,
# sized for 52% starting utilization of the L's core
[[goal]]
figure = "die_area_um2"
max = 38700
