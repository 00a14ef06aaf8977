# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(DFF|DHL|DLL)} $master] } {
    continue
  }

  # Take the scan twin of the same drive and threshold
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt] } {
    lappend refused "[$inst getName] ($master)"
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  # Rebuild the flop under its own name, pin for pin
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  if { $status ne "NONE" } {
    $flop setLocation {*}$location
    $flop setOrient $orient
    $flop setPlacementStatus $status
  }
  incr swapped
}

if { [llength $refused] } {
  utl::error FLW 711 "[llength $refused] flops have no scan twin: [lrange $refused 0 4]"
}
puts "Swapped $swapped flops for scan flops"
