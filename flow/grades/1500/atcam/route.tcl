# 1.5 GHZ GRADE: KEY INPUT DELAY CELLS
# At 0.666 ns the key input into K0 binds: the first 1.5 GHz top kept four
# delay cells on key_data[120] (260 ps) and met setup by 16.1 ps alone, but
# missed by 1.6 ps in timing across the hierarchy, whose mean clock arrival
# takes in the partitions' registers and lies 17.7 ps later
# (runs/grade_1500.rst). The delay cells on the key inputs are trimmed down
# to a hold margin of 15 ps in place of 25. Hold on these paths only gains
# in timing across the hierarchy, where the later mean launches the key later.
set hold_trim_margin 15

# The grade extracts as sign-off does, so the delay cells on the paths short
# of setup keep the same margin, with no allowance for the router.
set hold_trim_setup_margin $hold_trim_margin
