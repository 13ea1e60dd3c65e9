# LAYERS
# Clock trunks stay on M4 and above, so that the tree's M5 estimate holds.
set clock_min_layer M4
