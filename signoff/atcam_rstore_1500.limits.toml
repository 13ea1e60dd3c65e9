kind = "block"
kit = "asap7"
cells = 30000                       # ceiling: twice the estimate of 15,000

[limits]
ir_drop_pct = 1.5                   # the specification's 3% per rail, half of it at this level

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0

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
figure = "die_area_um2"             # outline at RTL freeze: 340 x 116 um from the 64% starting utilization
max = 39500
