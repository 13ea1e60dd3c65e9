# 1.5 GHZ GRADE
# The clk pin, centred on the north edge by the level's floorplan, reaches
# past the outline; it is moved inside.
move_pin_inside_outline clk
