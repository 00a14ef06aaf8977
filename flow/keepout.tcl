# Keep-out and monitor corridor

source $::env(LMF_FLOORPLAN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc cut_rows_in_region { block x1 y1 x2 y2 } {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2 } {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set pitch [$row getSpacing]
    lassign [$row getOrigin] x y
    set row_end [$box xMax]
    odb::dbRow_destroy $row

    # Keep the parts of the row on either side, on whole sites
    set west_sites [expr { ($x1 - $x) / $pitch }]
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $west_sites $pitch
    }
    set east_x [expr { $x + (($x2 - $x + $pitch - 1) / $pitch) * $pitch }]
    set east_sites [expr { ($row_end - $east_x) / $pitch }]
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_e $site $east_x $y $orient HORIZONTAL $east_sites $pitch
    }
  }
}

foreach region [list $floorplan_keepout $floorplan_corridor] {
  lassign [lmap value $region { expr { round($value * $dbu) } }] x1 y1 x2 y2

  # Keep cells out, and drop the row on either side, whose outer rail the grid can't reach
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [expr { [$row_height yMax] - [$row_height yMin] }]
  cut_rows_in_region $block $x1 [expr { $y1 - $row_height }] $x2 [expr { $y2 + $row_height }]

  # Keep slice wiring out of M1 to M7
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }
}
puts "Keep-out [join $floorplan_keepout] and corridor [join $floorplan_corridor] blocked on M1 to M7"
