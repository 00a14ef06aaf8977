# SRAM placement

source $::env(LMF_FLOORPLAN)
set block [ord::get_db_block]

# Match the planned hierarchical paths whatever separator the netlist kept
set macros [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set macros [string map {. / \\ {}} [$inst getName]] $inst
  }
}

foreach macro $floorplan_macros {
  lassign $macro path master x y orient
  if { ![dict exists $macros $path] } {
    utl::error FLW 702 "No SRAM instance $path in the netlist"
  }
  set inst [dict get $macros $path]
  if { [[$inst getMaster] getName] ne $master } {
    utl::error FLW 703 "$path is a [[$inst getMaster] getName], the floorplan expects $master"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  dict unset macros $path
}

if { [dict size $macros] } {
  utl::error FLW 704 "SRAMs without a place in the floorplan: [dict keys $macros]"
}
puts "Placed [llength $floorplan_macros] SRAMs"
