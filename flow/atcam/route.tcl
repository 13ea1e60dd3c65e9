# LAYERS
# Clock trunks stay on M4 and above, so that the tree's M5 estimate holds.
set clock_min_layer M4

# REPAIR
# The limit repair after hold repair put slew buffers into the merge's
# compare and cost it 170 ps, so setup and hold are repaired once more
# after it.
set setup_after_limits 1
