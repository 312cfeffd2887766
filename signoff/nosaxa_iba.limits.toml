kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro powers for analysis, for the memories that every shard count holds; the heap macros differ
# between the four- and eight-shard builds, so their figure is in the design's own configuration
[power.macro_mw]
fakeregfile_128x64 = 2.0
fakeram_256x64 = 2.5

# core 1.11 GHz, axi divided by two; hold 8 ps, setup 27 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9009
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.8018
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk", "axi_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

# port budgets, functional mode
[[timing.port]]
name = ["host*"]
modes = ["func"]
input_ns = [0.0, 0.315]
output_ns = [0.0, 0.315]

[[timing.port]]
name = ["grant_*", "credit_return"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.99]
output_ns = [0.0, 0.99]

# scan ports while the core runs
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# throughput and latency, printed by the testbench
[[goal]]
figure = "bench_grants_per_kcycle"
min = 1000

[[goal]]
figure = "bench_one_shard_grants_per_kcycle"
min = 500

[[goal]]
figure = "bench_idle_latency_cycles"
max = 12

# bytes granted to a VF with a committed rate and a standing backlog, while every other VF sends
# excess traffic, in percent of its committed rate over the run
[[goal]]
figure = "bench_committed_rate_pct"
min = 95

# the same guarantee whatever the other VFs of the VF's own shard do: a shard whose heap is full of
# excess keys that keep losing at the selector, so that the shard is seldom picked
[[goal]]
figure = "bench_committed_rate_rare_pick_pct"
min = 95

# and a shard whose insertion FIFO is held at its admission bound by keys of newly backlogged VFs
[[goal]]
figure = "bench_committed_rate_held_queue_pct"
min = 95

# and a shard whose other VFs, their buckets full, come in profile several grant lengths at a time, with the
# committed rates of the shard's VFs summing to less than its throughput
[[goal]]
figure = "bench_committed_rate_inprof_burst_pct"
min = 95

# and, under that load, a shard with several committed-rate VFs whose promotions and keys meet those of the
# other VFs at once; the least share of these VFs counts
[[goal]]
figure = "bench_committed_rate_inprof_many_pct"
min = 95

# and, under that load, one byte posted to another VF of the shard whenever a host port is free, so that a
# doorbell waits for every RMW slot that a grant leaves
[[goal]]
figure = "bench_committed_rate_doorbell_flood_pct"
min = 95

# outline fixed at RTL freeze: the 1.5:1 bounding box of the L whose core holds the routed design at 62%
[[goal]]
figure = "die_area_um2"
min = 61837
max = 61838
