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
# in hand. With the partitions routed from M2 up and no SLVT hold buffers,
# a 10 ps setup margin left two band hops 19 ps short after routing, so the
# top keeps 20 ps.
set setup_margin 20
set hold_margin 12

# Hold padding gains nothing from SLVT, and the top's hold buffers in SLVT
# took its SLVT share over the 28% limit once the partitions were routed
# from M2 up (29.8%, 1,025 of them).
set level_dont_use {HB*_ASAP7_75t_SL}
