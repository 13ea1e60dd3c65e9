# LAYERS
# Clock trunks stay on M4 and above, so that the tree's M5 estimate holds.
set clock_min_layer M4

# REPAIR
# The limit repair after hold repair put slew buffers into the merge's
# compare and cost it 170 ps, so setup and hold are repaired once more
# after it.
set setup_after_limits 1

# The scan outputs are constant in func, so the floorplan's port buffers
# leave them out, and sign-off wants a buffer at every port that switches.
set port_buffer_cell BUFx2_ASAP7_75t_R

# The repairs took the SLVT share to 28.4%, over the 28% limit, with setup
# met by 26 ps, so spare slack is given back for leakage.
set recover_power_percent 50

# With the rule store at 116 um, the second route read -119 ps on the reset
# into K0 and the insert bus between columns after the repairs had met
# timing on the first route's wires, and detailed routing ended at -34 ps.
set repair_after_route 1

# Hold repair runs on estimated wires, which clocked K0 behind its gate up
# to 50 ps later at the fast corner than the routed tree does. The key
# inputs into K0 then carried about 300 ps of delay cells at the slow
# corner, and flat timing missed setup by 1 ps there. Once routed, their
# delay cells are sized down to the fastest cell that keeps 25 ps of hold,
# a plain buffer where the margin allows.
set hold_trim_ports {key_valid key_data[*]}
set hold_trim_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_trim_margin 25

# Scan paths from the free branch into the gated one kept over 100 ps of
# hold to spare at the fast corner once routed, while their delay cells cost
# up to 23 ps of setup in the functional mode, whose case analysis does not
# stop the timing check at the scan input. The delay cells on every path
# into an endpoint with less than 50 ps of setup slack are sized down too.
set hold_trim_setup_below 50

# After the ring slave change the top missed hold in sign-off by 0.9 ps on a
# scan path into column 3's gated insert registers, which the trim had left
# at 25.2 ps on the router's extraction, and four more endpoints there kept
# under 2 ps. The router reads these paths about 26 ps better for hold than
# sign-off, as it reads the bus into column 2 30 ps better for setup, so the
# trim on the paths short of setup keeps the 25 ps margin plus that 30 ps.
set hold_trim_setup_margin 55

# The placement after the clk pin move left the insert bus between columns
# 1 and 0 at +1.5 ps of setup on the routed wires (+0.3 ps in sign-off): its
# launching column is clocked about 117 ps after the capturing one, and the
# repairs on global-route wires had stopped at -31 ps there. After routing,
# the gates into every endpoint under 50 ps of setup are sized to 50 ps: the
# level's 20 ps margin, and 30 ps for the router's extraction, which read
# the bus from column 3 to column 2 that much faster than sign-off's (18 ps
# on the launching column's clock trunk, 10 ps on one long data wire). With
# a limit of 20 ps, sign-off read +12.9 ps there.
set setup_repair_below 50
