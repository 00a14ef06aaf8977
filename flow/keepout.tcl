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

set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr { [$row_box yMax] - [$row_box yMin] }]

# Block the keep-out on M1 to M7. Its halo is kept free of cells too, because
# the wires that go round the keep-out turn its corners there.
lassign [lmap value $floorplan_keepout { expr { round($value * $dbu) } }] x1 y1 x2 y2
set halo [expr { round($floorplan_keepout_halo * $dbu) }]
odb::dbBlockage_create $block [expr { $x1 - $halo }] [expr { $y1 - $halo }] [expr { $x2 + $halo }] [expr { $y2 + $halo }]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}

# Drop the row on either side of the halo, whose outer rail the grid can't reach
cut_rows_in_region $block [expr { $x1 - $halo }] [expr { $y1 - $halo - $row_height }] \
  [expr { $x2 + $halo }] [expr { $y2 + $halo + $row_height }]

# Block the corridor on M2, M4 and M6. The card's monitor wires run along it
# on M4, and slice wires may only cross it, on M1, M3, M5 and M7.
lassign [lmap value $floorplan_corridor { expr { round($value * $dbu) } }] x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer {M2 M4 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}

# Drop every row with a rail within 0.1 um of the corridor. The via stacks from
# the rails to the M5 straps put 24 nm M4 pads on the rails, and the router
# keeps M4 72 nm from the corridor's blockage, as from wide metal. The
# corridor's south edge lies on a row edge, so the row below it goes too.
set clearance [expr { round(0.1 * $dbu) }]
cut_rows_in_region $block $x1 [expr { $y1 - $clearance }] $x2 [expr { $y2 + $clearance }]

puts "Keep-out [join $floorplan_keepout] with a halo of $floorplan_keepout_halo um blocked on M1 to M7,\
  corridor [join $floorplan_corridor] blocked on M2, M4 and M6"
