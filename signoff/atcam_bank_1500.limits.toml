kind = "block"
kit = "asap7"
cells = 130000                      # ceiling: twice the estimate of 65,000

[limits]
ir_drop_pct = 1.5                   # the specification's 3% per rail, half of it at this level

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.ram_1r1w_128x64 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.666                   # 1.5 GHz grade
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

[[goal]]
figure = "die_area_um2"             # outline at RTL freeze: 164 x 140 um from the 62% starting utilization
max = 23000
