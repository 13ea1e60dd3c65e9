include = "signoff/atcam_rstore_1500.limits.toml"
name = "atcam_rstore-1500"
design = "designs/atcam_rstore_1500.json"

[files]
synth = "build/1500/atcam_rstore/synth.v"
def = "build/1500/atcam_rstore/final.def"
gds = "build/1500/atcam_rstore/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/1500/atcam_rstore_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1500/atcam_rstore_shift.sdc"]

# PORT BUDGETS
# Derived from the top's floorplan in the port budget notes (doc/budgets.rst), again for 0.666 ns.
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.295]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.405]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.295]

[[timing.port]]
name = "ins_*"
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
# The kit's model ORs writes, so the project's own behavioural model stands in for it.
[[macro]]
name = "fakeram_256x128"
model = ["views/fakeram_256x128.v"]

# The top bench simulates the banks around the rule store, so their memory needs its model.
[[macro]]
name = "ram_1r1w_128x64"
lef = "views/ram_1r1w_128x64.lef"
lib = { slow = "views/ram_1r1w_128x64.lib", typical = "views/ram_1r1w_128x64.lib", fast = "views/ram_1r1w_128x64.lib" }
model = ["views/ram_1r1w_128x64.v"]

# COVERAGE
[[coverage.exclude]]
module = "atcam_rstore_mover"
text = ["default: state_next = IDLE;"]
reason = "the register file drives cmd_op only with 0 (insert), 1 (rehash) or 2 (read) and the column stages carry it unchanged, so op 3 never reaches the rule store"

[[coverage.exclude]]
module = "atcam_rstore_mover"
text = ["default: begin"]
# The text also matches the default arm of the read address case, which every run reaches.
reason = "state leaves reset as INIT and every arm assigns a named state, so the five unused codes of the 4-bit state never occur and the default arm of the next-state case is only a return to IDLE"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chain is stitched after global placement"
