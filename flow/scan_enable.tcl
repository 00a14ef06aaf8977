# Scan enable pins far from their leaf

# The scan enable tree is built after global placement and kept from repair.
# The clock tree builder then moves the clock gates to places of its own, up
# to 150 um from the leaf that drives their test enable, and one such leaf
# read a 337 ps edge at sign-off against the cells' 320 ps. Each pin farther
# from its leaf buffer than the limit is moved to the nearest leaf, with the
# two nets released from don't-touch only while it moves.
proc regroup_scan_enable_pins { limit } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach inst [$block getInsts] {
    if { [string match scan_en_leaf_* [$inst getName]] } {
      lappend leaves [list $inst {*}[$inst getLocation]]
    }
  }
  set moved 0
  set worst 0.0
  foreach leaf $leaves {
    lassign $leaf buffer leaf_x leaf_y
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr { (abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu) }]
      if { $distance <= $limit } {
        set worst [expr { max($worst, $distance) }]
        continue
      }
      set nearest $buffer
      set nearest_distance $distance
      foreach other $leaves {
        lassign $other other_buffer other_x other_y
        set other_distance [expr { (abs($x - $other_x) + abs($y - $other_y)) / double($dbu) }]
        if { $other_distance < $nearest_distance } {
          set nearest $other_buffer
          set nearest_distance $other_distance
        }
      }
      if { $nearest ne $buffer } {
        set source [$iterm getNet]
        set target [[$nearest findITerm Y] getNet]
        $source setDoNotTouch 0
        $target setDoNotTouch 0
        $iterm disconnect
        $iterm connect $target
        $source setDoNotTouch 1
        $target setDoNotTouch 1
        incr moved
      }
      set worst [expr { max($worst, $nearest_distance) }]
    }
  }
  puts [format "Scan enable: %d pins moved to a nearer leaf, farthest pin %.1f um from its leaf (limit %s um)" \
    $moved $worst $limit]
  return $moved
}
