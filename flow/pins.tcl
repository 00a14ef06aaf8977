# Pin placement

source $::env(LMF_FLOORPLAN)
set tech [ord::get_db_tech]

# Place every port at the position planned from the data flow, its shape
# long along the layer's routing direction
foreach pin $floorplan_pins {
  lassign $pin name layer x y
  if { [[$tech findLayer $layer] getDirection] eq "HORIZONTAL" } {
    set size {0.192 0.024}
  } else {
    set size {0.024 0.192}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
    -force_to_die_boundary
}

# Stop on any port left without a place
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] } {
  utl::error FLW 701 "[llength $unplaced] ports have no place in the floorplan: [lrange $unplaced 0 9]"
}
puts "Placed [llength $floorplan_pins] pins"
