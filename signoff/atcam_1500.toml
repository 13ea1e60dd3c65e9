include = "signoff/atcam_1500.limits.toml"
name = "atcam-1500"
design = "designs/atcam_1500.json"

[files]
synth = "build/1500/atcam/synth.v"
def = "build/1500/atcam/final.def"
gds = "build/1500/atcam/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/1500/atcam_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1500/atcam_shift.sdc"]

# SHIFT PORT BUDGETS
# The tester and the chip's scan routing take 3 ns of the 10 ns shift cycle on each side.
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

# PARTITIONS
# Each view comes from the partition's own routed build, written in a session for each corner.
[[macro]]
name = "atcam_bank"
lef = "build/1500/atcam_bank/atcam_bank.lef"
gds = "build/1500/atcam_bank/final.gds"
lib = { slow = "build/1500/atcam_bank/atcam_bank_slow.lib", typical = "build/1500/atcam_bank/atcam_bank_typical.lib", fast = "build/1500/atcam_bank/atcam_bank_fast.lib" }
report = "build/signoff/atcam_bank-1500/report.json"

[[macro]]
name = "atcam_rstore"
lef = "build/1500/atcam_rstore/atcam_rstore.lef"
gds = "build/1500/atcam_rstore/final.gds"
lib = { slow = "build/1500/atcam_rstore/atcam_rstore_slow.lib", typical = "build/1500/atcam_rstore/atcam_rstore_typical.lib", fast = "build/1500/atcam_rstore/atcam_rstore_fast.lib" }
report = "build/signoff/atcam_rstore-1500/report.json"

# MEMORIES INSIDE THE PARTITIONS
# The project's own 1R1W view has a typical Liberty only and no GDS yet.
[[macro]]
name = "ram_1r1w_128x64"
lef = "views/ram_1r1w_128x64.lef"
lib = { slow = "views/ram_1r1w_128x64.lib", typical = "views/ram_1r1w_128x64.lib", fast = "views/ram_1r1w_128x64.lib" }
model = ["views/ram_1r1w_128x64.v"]

# The kit's model ORs writes, so the project's own behavioural model stands in for it.
[[macro]]
name = "fakeram_256x128"
model = ["views/fakeram_256x128.v"]

# PIN TIMING
[[timing.offset]]
name = ["u_key_dist.k0_*"]
reason = "K0 is clocked from the gated branch of the trunk's north tap, 23 ps after the result registers' mean arrival at SS in the 1.5 GHz clock report, which the key input path uses; K0 to K1 is timed with that clock and meets setup"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray"]
reason = "FIFO pointers are Gray coded, so one bit changes at a time, and each enters a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.read_toggle", "u_ring_slave.read_ack"]
reason = "the read-data return handshake is a toggle and its acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.second", "u_ring_reset_sync.second"]
reason = "each domain's synchronized reset is synchronized again into the other domain, which holds its side of the ring path"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].data"]
reason = "a FIFO word is read into the head register only after the synchronized write pointer shows it written"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.read_data"]
reason = "read data is held from its toggle until the acknowledge, and the ring side loads it only on the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and reach only their own two-flop synchronizers"

[[crossing]]
scheme = "static"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets released while it shifts"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
