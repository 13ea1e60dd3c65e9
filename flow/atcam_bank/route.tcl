# LAYERS
# Clock trunks stay on M4 and above, so that the tree's M5 estimate holds.
set clock_min_layer M4

# REPORTS
# The grant register ends the insert loop that the reserved-slot ECO changes.
set loop_grant {u_allocator.grant*}
