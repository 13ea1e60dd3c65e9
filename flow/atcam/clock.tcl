# TREE
# Clock wires are estimated on M5, where the tree is routed, rather than at
# the platform's mean, which is near M2.
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 24
# Port registers must sit within 30 ps of the mean arrival at sign-off.
set clock_max_skew 25

# REPAIR
# Routing took up to 7 ps of hold, most of it on scan paths into SI pins,
# which are timed in both modes, and sign-off read up to 3 ps of setup and
# 6 ps of hold below the router's own extraction, so repair keeps that much
# in hand.
set setup_margin 10
set hold_margin 12
