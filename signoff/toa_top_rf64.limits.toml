kind = "block"
kit = "asap7"
cells = 12000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[timing.clock]]
name = "clk"
modes = ["func", "off"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func", "off"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = "csi_*"
modes = ["func", "off"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "res_*"
modes = ["func", "off"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "p*"
modes = ["func", "off"]
input_ns = [0.0, 2.75]
output_ns = [0.0, 2.75]
load_ff = 20.0

[[timing.port]]
name = "scan_*"
modes = ["func", "off"]
input_ns = [0.0, 2.75]
output_ns = [0.0, 2.75]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.75]
output_ns = [0.0, 2.75]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 30000

# Memory derivative (64-word register files): the block's ceiling frozen at RTL freeze, 146.016 x 235.440 um.
# Its own outline comes from 53% starting utilization of its own synthesis at 1.6:1, long side west, and is
# held as a goal in the level's configuration.
[[goal]]
figure = "die_area_um2"
max = 34378.01
