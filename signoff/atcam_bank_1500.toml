include = "signoff/atcam_bank_1500.limits.toml"
name = "atcam_bank-1500"
design = "designs/atcam_bank_1500.json"

[files]
synth = "build/1500/atcam_bank/synth.v"
def = "build/1500/atcam_bank/final.def"
gds = "build/1500/atcam_bank/final.gds"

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
