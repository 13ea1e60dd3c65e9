kind = "block"
kit = "asap7"
cells = 36000                       # the top's own cells; ceiling: twice the estimate of 18,000

[limits]
ir_drop_pct = 1.5                   # the specification's 3% per rail, half of it at this level

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.666                   # 1.5 GHz grade
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0                     # 250 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "key_*"
modes = ["func"]
input_ns = [0.0, 0.285]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_latency_cycles"     # FIGURE latency_cycles, key at the pins to result at the pins
max = 18

[[goal]]
figure = "bench_search_rate_pct"    # FIGURE search_rate_pct, results per key over the workload, migration included
min = 100

[[goal]]
figure = "bench_rehash_cycles"      # FIGURE rehash_cycles, longest full-bank rehash in the workload
max = 2200

[[goal]]
figure = "die_area_um2"             # outline at RTL freeze: 1,066 x 166 um strip around the partitions
max = 177000
