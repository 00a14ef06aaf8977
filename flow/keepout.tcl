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

# Keep the keep-out's halo free of cells too, because the wires that go round
# the keep-out turn its corners there
lassign $floorplan_keepout x1 y1 x2 y2
set halo $floorplan_keepout_halo
set keepout_halo [list [expr { $x1 - $halo }] [expr { $y1 - $halo }] [expr { $x2 + $halo }] [expr { $y2 + $halo }]]

foreach region [list $floorplan_keepout $floorplan_corridor] cell_region [list $keepout_halo $floorplan_corridor] {
  lassign [lmap value $region { expr { round($value * $dbu) } }] x1 y1 x2 y2
  lassign [lmap value $cell_region { expr { round($value * $dbu) } }] cx1 cy1 cx2 cy2

  # Keep cells out, and drop the row on either side, whose outer rail the grid can't reach
  odb::dbBlockage_create $block $cx1 $cy1 $cx2 $cy2
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [expr { [$row_height yMax] - [$row_height yMin] }]
  cut_rows_in_region $block $cx1 [expr { $cy1 - $row_height }] $cx2 [expr { $cy2 + $row_height }]

  # Keep slice wiring out of M1 to M7
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }
}

# Leave the rows north of the corridor wall without cells
foreach region $floorplan_empty {
  lassign [lmap value $region { expr { round($value * $dbu) } }] x1 y1 x2 y2
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  cut_rows_in_region $block $x1 $y1 $x2 $y2
}

puts "Keep-out [join $floorplan_keepout] with a halo of $halo um and corridor [join $floorplan_corridor] blocked on M1 to M7"
