# hrb_top: the specification's limits
kind = "block"
kit = "asap7"

# twice the top's own estimate of 17,000 cells, partitions aside
cells = 34000

[limits]
# the partitions take 0.8% of the 2.5% per rail
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# lookup lanes, west
[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# responses, south
[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# miss ports, east
[[timing.port]]
name = "miss_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# fill port, east
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# AHB-Lite, north, on hclk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# scan ports, tester timing at the 10 ns shift clock
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# sustained lookups, keys uniform over resident rows, in percent of peak
[[goal]]
figure = "bench_lookup_rate_pct"
min = 80

# lookup rate during a bulk swap, in percent of the rate without one
[[goal]]
figure = "bench_swap_rate_ratio_pct"
min = 90

# hit latency from lane acceptance to response port, empty queues
[[goal]]
figure = "bench_hit_latency_max_cycles"
max = 14

# the same latency from every bank
[[goal]]
figure = "hit_latency_spread_cycles"
value = "bench_hit_latency_max_cycles - bench_hit_latency_min_cycles"
max = 0

# outline at RTL freeze: eight partitions at 53% starting utilization, 12 um
# channels and the strips (418.0 by 383.8 um, 160,428 um2 measured), which
# closure keeps
[[goal]]
figure = "die_area_um2"
max = 161000
