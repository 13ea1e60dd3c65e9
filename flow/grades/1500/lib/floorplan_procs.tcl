# 1.5 GHZ GRADE: PINS INSIDE THE OUTLINE
# A chip floorplan rejects a block whose pin reaches past its outline. The
# pin's shapes are read from the database, and the pin is placed again,
# with the same layer and size, moved in by as far as it reaches past each
# edge.
proc move_pin_inside_outline {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no pin $name"
  }
  set die [$block getDieArea]
  set micron [$block getDbUnitsPerMicron]
  set moved 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set dx 0
      set dy 0
      if {[$box xMin] < [$die xMin]} { set dx [expr {[$die xMin] - [$box xMin]}] }
      if {[$box xMax] > [$die xMax]} { set dx [expr {[$die xMax] - [$box xMax]}] }
      if {[$box yMin] < [$die yMin]} { set dy [expr {[$die yMin] - [$box yMin]}] }
      if {[$box yMax] > [$die yMax]} { set dy [expr {[$die yMax] - [$box yMax]}] }
      if {$dx == 0 && $dy == 0} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 + $dx}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 + $dy}]
      set width [expr {([$box xMax] - [$box xMin]) / double($micron)}]
      set height [expr {([$box yMax] - [$box yMin]) / double($micron)}]
      set layer [[$box getTechLayer] getName]
      puts [format "pin %s: %.3f um past the outline in x, %.3f in y; moved inside" $name \
        [expr {-$dx / double($micron)}] [expr {-$dy / double($micron)}]]
      place_pin -pin_name $name -layer $layer -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
        -pin_size [list $width $height]
      incr moved
    }
  }
  return $moved
}
