# 1.5 GHZ GRADE: SETUP REPAIR ON ROUTED WIRES
# With the clk pin moved inside the outline, the rule store's routed memory
# read into the mover's insert register came out 3.4 ps short on sign-off's
# extraction (runs/grade_1500.rst). The gates into every endpoint short of
# 20 ps are sized on the routed wires, as at the top.
set setup_repair_below 20
