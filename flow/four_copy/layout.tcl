# Four-copy trial layout

set platform $::env(FOUR_PLATFORM)
set out $::env(FOUR_OUT)
set orientations $::env(FOUR_ORIENTATIONS)
set copies [llength $orientations]
set failed 0

proc verdict {ok} {
  if {$ok} { return PASS }
  incr ::failed
  return FAIL
}

proc stop_on_failure {step} {
  if {$::failed} {
    puts "four-copy: layout stopped after $step, $::failed checks FAIL"
    exit 1
  }
}

# Read the views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(FOUR_SLICE_LEF)
read_lef $::env(FOUR_MONITOR_LEF)
read_verilog $::env(FOUR_NETLIST)
link_design lmf_card_trial

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set slice [[ord::get_db] findMaster lmf]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]

# Check that all copies are one master of one abstract
set masters [lsort -unique [lmap inst [$block getInsts] {
  if {![string match u_copy* [$inst getName]]} continue
  [$inst getMaster] getName
}]]
set slice_masters [llength [lsearch -all [lmap lib [[ord::get_db] getLibs] {
  expr {[$lib findMaster lmf] ne "NULL"}
}] 1]]
puts "four-copy: $copies copies of master $masters, read from $slice_masters abstract\
  [verdict [expr {$masters eq "lmf" && $slice_masters == 1}]]"

# Size the top
# The copy pitch is a multiple of 43.2 um, so every copy sits on the same
# routing tracks as the first.
set copy_pitch 302.4
set west 11.52
set south 17.28
set north 11.52
set die_width [expr {2 * $west + ($copies - 1) * $copy_pitch + $slice_width}]
set die_height [expr {$south + $slice_height + $north}]
puts [format "four-copy: die %.3f x %.3f um, copies at a %.1f um pitch with %.3f um channels" \
  $die_width $die_height $copy_pitch [expr {$copy_pitch - $slice_width}]]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Drop the rows, because the top holds no standard cells
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

# Place the copies and monitors
# Each monitor goes where the keep-out of an unmirrored copy is. Its origin
# lies on the 0.576 um grid of every routing layer, 1.776 um inside the
# keep-out's west edge and 1.371 um inside its south edge, so that its
# signal pins face the corridor.
set monitor_offset {84.672 78.336}
for {set copy 0} {$copy < $copies} {incr copy} {
  set x [expr {$west + $copy * $copy_pitch}]
  place_inst -name u_copy$copy -location "$x $south" -orientation [lindex $orientations $copy] -status FIRM
  place_inst -name u_monitor$copy -orientation R0 -status FIRM \
    -location "[expr {$x + [lindex $monitor_offset 0]}] [expr {$south + [lindex $monitor_offset 1]}]"
}
puts "four-copy: copies placed in orientations $orientations"

# Shapes of an instance in top coordinates
proc placed {inst box} {
  set rect [odb::Rect]
  $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  [$inst getTransform] apply $rect
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc bounds {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc pin_boxes {inst pin layer} {
  set boxes {}
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $layer} {
        lappend boxes [placed $inst $box]
      }
    }
  }
  return $boxes
}

proc overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
    && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# Check that each monitor sits in its copy's keep-out
# The monitor may touch no obstruction of the copy on M1 to M7, and the
# band from its signal pins to the copy's west edge none on M4. The card's
# full 24 um monitor, centred one third of the copy's width from its west
# edge at mid-height, may touch none either.
set cut_layers {M1 M2 M3 M4 M5 M6 M7}
set dbu [$block getDbUnitsPerMicron]
set card_half [expr {12 * $dbu}]
for {set copy 0} {$copy < $copies} {incr copy} {
  set host [$block findInst u_copy$copy]
  set host_width [[$host getMaster] getWidth]
  set host_height [[$host getMaster] getHeight]
  set card_site [odb::Rect]
  $card_site init [expr {$host_width / 3 - $card_half}] [expr {$host_height / 2 - $card_half}] \
    [expr {$host_width / 3 + $card_half}] [expr {$host_height / 2 + $card_half}]
  set card_box [placed $host $card_site]
  set monitor [$block findInst u_monitor$copy]
  set monitor_box [bounds $monitor]
  set pin_low 1e12
  set pin_high -1e12
  foreach term [[$monitor getMaster] getMTerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    foreach mpin [$term getMPins] {
      foreach box [$mpin getGeometry] {
        lassign [placed $monitor $box] x1 y1 x2 y2
        set pin_low [expr {min($pin_low, $y1)}]
        set pin_high [expr {max($pin_high, $y2)}]
      }
    }
  }
  set host_x [lindex [bounds $host] 0]
  set band [list $host_x $pin_low [lindex $monitor_box 0] $pin_high]
  set in_hole 0
  set in_corridor 0
  set in_card_site 0
  foreach box [[$host getMaster] getObstructions] {
    if {[[$box getTechLayer] getName] ni $cut_layers} continue
    set shape [placed $host $box]
    incr in_hole [overlap $shape $monitor_box]
    incr in_card_site [overlap $shape $card_box]
    if {[[$box getTechLayer] getName] eq "M4"} {
      incr in_corridor [overlap $shape $band]
    }
  }
  if {$in_hole == 0 && $in_corridor == 0} {
    puts "four-copy: monitor of copy $copy in the keep-out, corridor open on M4 [verdict 1]"
  } else {
    puts "four-copy: monitor of copy $copy lies on $in_hole obstructions of its copy, corridor on $in_corridor\
      [verdict 0]"
  }
  set card_text "four-copy: card monitor site of copy $copy, [lmap value $card_box {expr {$value / double($dbu)}}] um,"
  if {$in_card_site == 0} {
    puts "$card_text clear of its copy's obstructions [verdict 1]"
  } else {
    puts "$card_text lies on $in_card_site obstructions of its copy [verdict 0]"
  }
}

# Monitor corridor of the slice, in slice coordinates (integration notes,
# section Abstract). Its M4 belongs to the card's monitor wires, and the
# slice's own wires cross it on every other layer.
set corridor {0 76.965 82.896 80.965}

# Corridor of a copy in top coordinates
proc corridor_of {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set rect [odb::Rect]
  $rect init {*}[lmap value $::corridor { expr {round($value * $dbu)} }]
  placed $inst $rect
}

# Area of a rectangle that a list of rectangles covers
proc covered {rect boxes} {
  lassign $rect left bottom right top
  set clipped {}
  set edges [list $left $right]
  foreach box $boxes {
    set x1 [expr {max($left, [lindex $box 0])}]
    set y1 [expr {max($bottom, [lindex $box 1])}]
    set x2 [expr {min($right, [lindex $box 2])}]
    set y2 [expr {min($top, [lindex $box 3])}]
    if {$x1 >= $x2 || $y1 >= $y2} continue
    lappend clipped [list $x1 $y1 $x2 $y2]
    lappend edges $x1 $x2
  }
  set edges [lsort -integer -unique $edges]
  set area 0
  foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
    set spans [lsort -integer -index 0 [lmap box $clipped {
      if {[lindex $box 0] > $x1 || [lindex $box 2] < $x2} continue
      list [lindex $box 1] [lindex $box 3]
    }]]
    set length 0
    set reach $bottom
    foreach span $spans {
      lassign $span low high
      set low [expr {max($low, $reach)}]
      if {$high > $low} {
        incr length [expr {$high - $low}]
        set reach $high
      }
    }
    incr area [expr {($x2 - $x1) * $length}]
  }
  return $area
}

# Check that each corridor is open on M4 and closed on every other layer
# The other layers are the routing layers M1 to M9 and every implant layer
# that the abstract obstructs. The obstructions are read from each copy as
# placed.
set closed_layers {M1 M2 M3 M5 M6 M7 M8 M9}
foreach box [$slice getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] eq "IMPLANT" && [$layer getName] ni $closed_layers} {
    lappend closed_layers [$layer getName]
  }
}
proc um2 {area} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  format %.1f [expr {double($area) / $dbu / $dbu}]
}
for {set copy 0} {$copy < $copies} {incr copy} {
  set host [$block findInst u_copy$copy]
  set passage [corridor_of $host]
  lassign $passage x1 y1 x2 y2
  set whole [expr {($x2 - $x1) * ($y2 - $y1)}]
  set shapes [dict create]
  foreach box [[$host getMaster] getObstructions] {
    dict lappend shapes [[$box getTechLayer] getName] [placed $host $box]
  }
  set on_m4 [covered $passage [expr {[dict exists $shapes M4] ? [dict get $shapes M4] : {}}]]
  set open {}
  foreach layer $closed_layers {
    set gap [expr {$whole - [covered $passage [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}]]}]
    if {$gap > 0} {
      lappend open "$layer [um2 $gap]"
    }
  }
  set m4_text [expr {$on_m4 ? "obstructed on M4 over [um2 $on_m4] of [um2 $whole] um2" : "open on M4"}]
  set rest_text [expr {[llength $open] ? "open on [llength $open] of [llength $closed_layers] other layers\
    (um2: [join $open {, }])" : "closed on [llength $closed_layers] other layers"}]
  puts "four-copy: corridor of copy $copy $m4_text, $rest_text\
    [verdict [expr {$on_m4 == 0 && ![llength $open]}]]"
}
stop_on_failure "placing the monitors"

# Constrain the top pins to their edges
proc ports_of {pattern} {
  lmap port [get_ports $pattern] { get_name $port }
}

proc span {low high} {
  format "%.3f-%.3f" $low $high
}

# Each copy's AXI and register ports go straight out to the south and north
# edges. The input stream and monitor of copy 0 and the match stream of the
# last copy leave by the west and east edges, the rest down the channels.
set reach 15.0
for {set copy 0} {$copy < $copies} {incr copy} {
  set x [expr {$west + $copy * $copy_pitch}]
  set x_end [expr {$x + $slice_width}]
  set_io_pin_constraint -region bottom:[span $x $x_end] \
    -pin_names [ports_of "c${copy}_axi_* c${copy}_clk c${copy}_rst_n"]
  set_io_pin_constraint -region top:[span $x $x_end] \
    -pin_names [ports_of "c${copy}_reg_* c${copy}_scan_* c${copy}_clk_reg c${copy}_rst_reg_n"]
  set west_side [ports_of "c${copy}_in_* m${copy}_*"]
  if {$copy == 0} {
    set_io_pin_constraint -region left:[span [expr {$south + 5}] [expr {$south + 95}]] -pin_names $west_side
  } else {
    set_io_pin_constraint -pin_names $west_side \
      -region bottom:[span [expr {$x - $copy_pitch + $slice_width - $reach}] [expr {$x + $reach}]]
  }
  set east_side [ports_of "c${copy}_match_*"]
  if {$copy == $copies - 1} {
    set_io_pin_constraint -region right:[span [expr {$south + 5}] [expr {$south + 95}]] -pin_names $east_side
  } else {
    set_io_pin_constraint -pin_names $east_side \
      -region bottom:[span [expr {$x_end - $reach}] [expr {$x + $copy_pitch + $reach}]]
  }
}
place_pins -hor_layers M4 -ver_layers M5

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the top grid
# The abstract blocks all of M9 around the copies' M9 supply pins, so the
# top reaches them from above, by V9 arrays from horizontal straps on Pad.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins Pad
add_pdn_stripe -grid top -layer Pad -width 2.0 -spacing 3.4 -pitch 10.8 -offset 4.0
define_pdn_grid -macro -name slices -cells lmf -voltage_domains CORE -grid_over_pg_pins -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M9 Pad}
pdngen

# Land each monitor's M7 supply pins on the copy's M8 pins by V7 arrays
# The cuts are 32 nm at a 128 nm pitch, above the 78 nm spacing rule, and
# overlaps under 1 um are left without cuts.
proc v7_array {name width height} {
  set tech [ord::get_db_tech]
  set via [odb::dbVia_create [ord::get_db_block] $name]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer M7]
  $params setCutLayer [$tech findLayer V7]
  $params setTopLayer [$tech findLayer M8]
  $params setXCutSize 32
  $params setYCutSize 32
  $params setXCutSpacing 96
  $params setYCutSpacing 96
  $params setXTopEnclosure 11
  $params setNumCutCols [expr {($width - 22 + 96) / 128}]
  $params setNumCutRows [expr {($height + 96) / 128}]
  $via setViaParams $params
  return $via
}

proc special_wire {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set wires [$net getSWires]
  if {[llength $wires]} {
    return [lindex $wires 0]
  }
  odb::dbSWire_create $net ROUTED
}

set landings 0
set wanted 0
for {set copy 0} {$copy < $copies} {incr copy} {
  set host [$block findInst u_copy$copy]
  set monitor [$block findInst u_monitor$copy]
  foreach net {VDD VSS} {
    set swire [special_wire $net]
    foreach low [pin_boxes $monitor $net M7] {
      incr wanted
      foreach high [pin_boxes $host $net M8] {
        set x1 [expr {max([lindex $low 0], [lindex $high 0])}]
        set y1 [expr {max([lindex $low 1], [lindex $high 1])}]
        set x2 [expr {min([lindex $low 2], [lindex $high 2])}]
        set y2 [expr {min([lindex $low 3], [lindex $high 3])}]
        if {$x2 - $x1 < 1000 || $y2 - $y1 < 1000} continue
        set via [v7_array "u_monitor${copy}_${net}_$landings" [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
        incr landings
      }
    }
  }
}
puts "four-copy: $landings of $wanted monitor supply pins landed on the copies' M8 pins by V7 arrays\
  [verdict [expr {$landings == $wanted && $wanted > 0}]]"

# Check the supplies
# The check fails on any shape or supply pin that the grid does not reach.
foreach net {VDD VSS} {
  set status [catch {check_power_grid -net $net -error_file $out/power_$net.rpt}]
  puts "four-copy: supply $net joins the top's Pad pins to every copy and monitor [verdict [expr {$status == 0}]]"
}
stop_on_failure "the supply"

# Block the corridors on every signal layer but M4
# A blockage of the top holds the rule in the corridor alone, whereas a
# layer range would hold for the whole net, and the monitor nets leave the
# corridor down the channel on M3 and M5.
set corridor_blockages 0
for {set copy 0} {$copy < $copies} {incr copy} {
  foreach layer {M2 M3 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}[corridor_of [$block findInst u_copy$copy]]
    incr corridor_blockages
  }
}
puts "four-copy: $corridor_blockages blockages keep the top's signal wires in the corridors on M4"

# Route the signals on M2 to M7
set_routing_layers -signal M2-M7
tee -variable global_log {global_route -congestion_report_file $out/congestion.rpt -verbose}
set signal_nets [llength [lsearch -all [lmap net [$block getNets] { $net getSigType }] SIGNAL]]
if {[regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $global_log -> \
       horizontal vertical overflow]} {
  puts "four-copy: global route of $signal_nets signal nets, overflow $overflow tracks [verdict [expr {$overflow == 0}]]"
} else {
  puts "four-copy: global route printed no congestion table [verdict 0]"
}
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 0
set drc_file [open $out/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
puts "four-copy: detailed route leaves $violations violations [verdict [expr {$violations == 0}]]"

# Routing layers of a wire or via shape
proc shape_layers {shape} {
  if {![$shape isVia]} {
    return [list [[$shape getTechLayer] getName]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [expr {[string match *dbSBox* $shape] ? [$shape getBlockVia] : [$shape getVia]}]
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

# Note the corridors that a shape lies in, by net and layer
proc note_shape {net shape} {
  set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  set layers [shape_layers $shape]
  set supply [expr {[$net getSigType] ne "SIGNAL"}]
  if {$supply && [lindex $layers 0] in {M9 Pad}} return
  set kind [expr {$layers eq "M4" && !$supply ? "on" : "off"}]
  set copy 0
  foreach passage $::passages {
    if {[overlap $box $passage]} {
      dict lappend ::found "$copy $kind [$net getName]" {*}$layers
    }
    incr copy
  }
}

# Check the routed corridors
# Every monitor net must cross its corridor on M4 alone, and no other top
# wire may lie there off M4. The top's supply reaches the slice's M9 pins
# from Pad, so its V9 arrays may stand over a corridor, and nothing of it
# lower down.
set passages {}
for {set copy 0} {$copy < $copies} {incr copy} {
  lappend passages [corridor_of [$block findInst u_copy$copy]]
}
set found [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      note_shape $net $shape
    }
  } else {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        note_shape $net $shape
      }
    }
  }
}
for {set copy 0} {$copy < $copies} {incr copy} {
  set on [lmap key [dict keys $found "$copy on *"] { lindex $key 2 }]
  set off [lmap key [dict keys $found "$copy off *"] {
    format "%s on %s" [lindex $key 2] [join [lsort -unique [dict get $found $key]] /]
  }]
  set monitor_nets [llength [lsearch -all $on m${copy}_*]]
  set wanted [llength [lsearch -all [lmap term [[[$block findInst u_monitor$copy] getMaster] getMTerms] {
    $term getSigType
  }] SIGNAL]]
  set off_text [expr {[llength $off] ? "[llength $off] nets off M4 ([join [lrange $off 0 3] {, }])" :\
    "no wire off M4"}]
  puts "four-copy: corridor of copy $copy carries $monitor_nets of $wanted monitor nets on M4,\
    [expr {[llength $on] - $monitor_nets}] other nets on M4, $off_text\
    [verdict [expr {$monitor_nets == $wanted && ![llength $off]}]]"
}

# Save the layout and its parasitics
# The platform's layer values give the vias their resistance, which the
# technology LEF leaves out.
write_def $out/lmf_card_trial.def
write_verilog $out/lmf_card_trial.v
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/lmf_card_trial.spef
stop_on_failure "routing"
