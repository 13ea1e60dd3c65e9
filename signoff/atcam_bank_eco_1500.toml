include = ["signoff/atcam_bank_1500.limits.toml", "signoff/atcam_bank_eco_1500.frozen.toml"]
name = "atcam_bank-eco-1500"
design = "designs/atcam_bank_eco_1500.json"

# The build folder, which a run on another build sets with -D build=FOLDER.
[vars]
build = "build/1500"

[files]
synth = "$build/eco/atcam_bank/synth.v"
def = "$build/eco/atcam_bank/final.def"
gds = "$build/eco/atcam_bank/final.gds"

# FROZEN BASE
# The ECO is a scripted change of the routed base bank. Its outline, pins,
# macros, clock tree and placement stay as routed. The included except list
# names each base cell that the ECO stage removes or moves and each cell that
# it adds to the clock tree, and check-eco-frozen holds it to the ECO build.
# Cells added or resized in place change no frozen item. The goals below
# bound all four counts.
[frozen]
start = "$build/atcam_bank/final.def"
keep = ["outline", "pins", "pin_order", "clock_tree", "placement"]
reason = "the reserved-slot ECO adds one register to the allocator's clock leaf and sweeps and resizes gates of the changed cones, within the goals on cells added, resized and moved"

# ECO LIMITS
# At most 400 cells added or resized in all, and 3% of the 1.5 GHz base's
# 56,255 instances (fill aside) moved. An added cell has no base cell to be resized
# against, so the sum counts each cell once.
[[goal]]
figure = "cells_added_or_resized"
value = "cells_added + cells_resized"
max = 400

[[goal]]
figure = "cells_moved"
max = 1687

# MODES
[[mode]]
name = "func"
sdc = ["constraints/1500/atcam_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1500/atcam_bank_shift.sdc"]

# PORT BUDGETS
# Derived from the top's floorplan in the port budget notes (doc/budgets.rst), again for 0.666 ns.
[[timing.port]]
name = "key_*"
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.295]

[[timing.port]]
name = "ins_*"
modes = ["func"]
input_ns = [0.0, 0.405]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.405]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.295]

[[timing.port]]
name = "ack_*"
modes = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.375]

# scan_out carries no data in func, so it gets a nominal budget rather than an exception.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# MACROS
# The project's own 1R1W view has a typical Liberty only, so every corner reads it and the
# SDC derates it by 10%. It has no GDS yet, so drc and lvs treat it as a black box.
[[macro]]
name = "ram_1r1w_128x64"
lef = "views/ram_1r1w_128x64.lef"
lib = { slow = "views/ram_1r1w_128x64.lib", typical = "views/ram_1r1w_128x64.lib", fast = "views/ram_1r1w_128x64.lib" }
model = ["views/ram_1r1w_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
