# ROUTER MARKERS
proc marker_boxes {report} {
  set boxes {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  close $file
  return $boxes
}

# Standard cells whose outline comes within reach of a marker are moved
# east by the given number of sites and left to the legalizer.
proc move_cells_at_markers {report sites} {
  set block [ord::get_db_block]
  set reach 0.1
  set step [expr {[ord::microns_to_dbu 0.054] * $sites}]
  set moved {}
  foreach box [marker_boxes $report] {
    lassign $box x1 y1 x2 y2
    set x1 [ord::microns_to_dbu [expr {$x1 - $reach}]]
    set y1 [ord::microns_to_dbu [expr {$y1 - $reach}]]
    set x2 [ord::microns_to_dbu [expr {$x2 + $reach}]]
    set y2 [ord::microns_to_dbu [expr {$y2 + $reach}]]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [$inst isFixed]} {
        continue
      }
      set outline [$inst getBBox]
      if {[$outline xMax] < $x1 || [$outline xMin] > $x2 || [$outline yMax] < $y1 || [$outline yMin] > $y2} {
        continue
      }
      if {$inst in $moved} {
        continue
      }
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $step}] $y
      lappend moved $inst
      puts "moved [$inst getName] off a router marker"
    }
  }
  return $moved
}
