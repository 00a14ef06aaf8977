# ECO 1 netlist edits

# The edits need the taps that eco/find_taps.py found in this layout's
# netlist: the record_push nets and the cells that drive them alone, the access
# strobe and the configuration write rule of the register unit.
set block [ord::get_db_block]
set eco_added {}
set eco_reconnected {}
set eco_removed {}
set eco_anchor [dict create]
# Cells placed at a given spot (x y in database units) or beside another
# new cell, after the others
set eco_place [dict create]

# Index the registers by their RTL names. The database keeps the escapes of
# bus brackets in its names.
set eco_registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set mark [string first "\$_" $name]
  if { $mark > 0 } {
    dict set eco_registers [string range $name 0 [expr { $mark - 1 }]] $inst
  }
}

proc register_output { name } {
  global eco_registers
  if { ![dict exists $eco_registers $name] } {
    error "ECO 1: no register $name"
  }
  return [[[[dict get $eco_registers $name] findITerm QN] getNet] getName]
}

# New nets take the name that the edits give them with _net added, since a
# cell and a net of a netlist can't share a name
proc net_of { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [$block findNet ${name}_net]
  }
  return $net
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc existing_net { name } {
  if { [net_of $name] eq "NULL" } {
    error "ECO 1: no net $name"
  }
  return $name
}

# Make a cell and connect its pins. A pin given a name that no net has gets
# a new net of that name.
proc add_cell { name master connections } {
  global eco_added
  set block [ord::get_db_block]
  set library_cell [[ord::get_db] findMaster $master]
  if { $library_cell eq "NULL" } {
    error "ECO 1: no cell $master"
  }
  set inst [odb::dbInst_create $block $library_cell $name]
  if { $inst eq "NULL" } {
    error "ECO 1: $name exists already"
  }
  foreach {pin net} $connections {
    set target [net_of $net]
    if { $target eq "NULL" } {
      set target [odb::dbNet_create $block ${net}_net]
    }
    [$inst findITerm $pin] connect $target
  }
  lappend eco_added $name
  return $inst
}

proc reconnect { inst_name pin net } {
  global eco_reconnected
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set old [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [net_of $net]
  lappend eco_reconnected "$inst_name/$pin $old -> [[net_of $net] getName]"
}

# Nets of the reset tree carry the inverse of the core reset, from the reset
# register's output through buffers and pairs of inverters, which the repair
# may put in place of a buffer
proc reset_nets {} {
  set root [[ord::get_db_block] findNet [register_output u_core_reset.reset]]
  set nets [list $root]
  set queue [list [list $root 0]]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} $master] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set output_inverted [expr { [string match INV* $master] ? !$inverted : $inverted }]
      if { !$output_inverted } {
        lappend nets $output
      }
      lappend queue [list $output $output_inverted]
    }
  }
  return $nets
}

# The nearest net of the reset tree whose paths keep 50 ps over the setup aim,
# since the new loads slow every reset path through it
proc quiet_reset_net { x y } {
  set limit [expr { $::env(LMF_POWER_SETUP_MARGIN) + 50 }]
  set best ""
  set best_distance 1e30
  foreach net [reset_nets] {
    set driver [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
    if { [llength $driver] != 1 || [get_property $driver slack_max] < $limit } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lassign [[$iterm getInst] getLocation] net_x net_y
        set distance [expr { abs($net_x - $x) + abs($net_y - $y) }]
        if { $distance < $best_distance } {
          set best [$net getName]
          set best_distance $distance
        }
      }
    }
  }
  if { $best eq "" } {
    error "ECO 1: no net of the reset tree keeps $limit ps of setup slack"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "ECO 1: reset from %s, %.1f um away" $best [expr { $best_distance / double($dbu) }]]
  return $best
}

set flop SDFHx1_ASAP7_75t_R
set ::eco_new_flops {}

# Register unit
# Decode index 9 from the held command
set address {}
foreach bit {0 1 2 3 4 5} {
  lappend address [register_output "u_regs.command_address\[$bit\]"]
}
set wdata {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend wdata [register_output "u_regs.command_wdata\[$bit\]"]
}
add_cell u_regs.eco1_index_high AND4x1_ASAP7_75t_R [list A [lindex $address 1] B [lindex $address 2] \
  C [lindex $address 4] D [lindex $address 5] Y u_regs.eco1_index_high]
add_cell u_regs.eco1_index_low NOR2xp33_ASAP7_75t_R [list A [lindex $address 0] B [lindex $address 3] \
  Y u_regs.eco1_index_low]
add_cell u_regs.eco1_index AND2x2_ASAP7_75t_R {A u_regs.eco1_index_high B u_regs.eco1_index_low Y u_regs.eco1_index}
add_cell u_regs.eco1_index_inverse INVx1_ASAP7_75t_R {A u_regs.eco1_index Y u_regs.eco1_other_index}

# Accept 32 to 64: bits 31 to 7 zero, and 32 to 63 or exactly 64 below
foreach group {0 1 2 3 4} {
  set first [expr { 7 + 5 * $group }]
  add_cell u_regs.eco1_high_zero_$group AND5x1_ASAP7_75t_R [list A [lindex $wdata $first] \
    B [lindex $wdata [expr { $first + 1 }]] C [lindex $wdata [expr { $first + 2 }]] \
    D [lindex $wdata [expr { $first + 3 }]] E [lindex $wdata [expr { $first + 4 }]] Y u_regs.eco1_high_zero_$group]
}
add_cell u_regs.eco1_high_zero AND5x1_ASAP7_75t_R {A u_regs.eco1_high_zero_0 B u_regs.eco1_high_zero_1 \
  C u_regs.eco1_high_zero_2 D u_regs.eco1_high_zero_3 E u_regs.eco1_high_zero_4 Y u_regs.eco1_high_zero}
add_cell u_regs.eco1_low_zero AND5x1_ASAP7_75t_R [list A [lindex $wdata 0] B [lindex $wdata 1] \
  C [lindex $wdata 2] D [lindex $wdata 3] E [lindex $wdata 4] Y u_regs.eco1_low_zero]
add_cell u_regs.eco1_wdata_5 INVx1_ASAP7_75t_R [list A [lindex $wdata 5] Y u_regs.eco1_wdata_5]
add_cell u_regs.eco1_wdata_6 INVx1_ASAP7_75t_R [list A [lindex $wdata 6] Y u_regs.eco1_wdata_6]
add_cell u_regs.eco1_in_range AO32x1_ASAP7_75t_R [list A1 u_regs.eco1_wdata_6 A2 [lindex $wdata 5] \
  A3 u_regs.eco1_low_zero B1 [lindex $wdata 6] B2 u_regs.eco1_wdata_5 Y u_regs.eco1_in_range]
add_cell u_regs.eco1_legal AND2x2_ASAP7_75t_R {A u_regs.eco1_high_zero B u_regs.eco1_in_range Y u_regs.eco1_legal}

# Write request at index 9 with a legal value, as for TABLE_SIZE
add_cell u_regs.eco1_command_write INVx1_ASAP7_75t_R [list A [register_output u_regs.command_write] \
  Y u_regs.eco1_command_write]
add_cell u_regs.eco1_request AND4x1_ASAP7_75t_R [list A [existing_net $eco_tap(access)] B u_regs.eco1_command_write \
  C u_regs.eco1_index D u_regs.eco1_legal Y u_regs.eco1_request]
set writable [existing_net $eco_tap(config_writable)]
add_cell u_regs.eco1_writable BUFx2_ASAP7_75t_SL [list A $writable Y u_regs.eco1_writable]
add_cell u_regs.eco1_not_writable INVx2_ASAP7_75t_SL {A u_regs.eco1_writable Y u_regs.eco1_not_writable}
add_cell u_regs.eco1_no_request INVx1_ASAP7_75t_R {A u_regs.eco1_request Y u_regs.eco1_no_request}

# MIN_LENGTH with its enable multiplexer and synchronous reset to 32. The
# flops store the value and give its inverse. Each bit chooses between the
# written and the held value, both with the reset applied, first by the
# request and last by the write rule, which comes late through the idle tree
# and also enables the base registers' clock gates, at their margin. One small
# buffer beside its driver is its only new load; the buffer drives the new
# logic and an inverter.
set regs_x 0
set regs_y 0
foreach bit {0 1 2 3 4 5 6} {
  lassign [[dict get $eco_registers "u_regs.rdata_hold\[$bit\]"] getLocation] x y
  set regs_x [expr { $regs_x + $x / 7 }]
  set regs_y [expr { $regs_y + $y / 7 }]
}
dict set eco_anchor u_regs [list [expr { round($regs_x) }] [expr { round($regs_y) }]]
set regs_reset [quiet_reset_net $regs_x $regs_y]
add_cell u_regs.eco1_reset INVx1_ASAP7_75t_R [list A $regs_reset Y u_regs.eco1_reset]
foreach bit {0 1 2 3 4 5 6} {
  set stored "u_regs.eco1_min_length_$bit"
  if { $bit == 5 } {
    add_cell u_regs.eco1_written_$bit NAND2xp5_ASAP7_75t_R [list A $regs_reset B [lindex $wdata $bit] \
      Y u_regs.eco1_written_$bit]
    add_cell u_regs.eco1_held_$bit NAND2xp5_ASAP7_75t_R [list A $regs_reset B $stored Y u_regs.eco1_held_$bit]
  } else {
    add_cell u_regs.eco1_written_$bit NOR2xp33_ASAP7_75t_R [list A u_regs.eco1_reset B [lindex $wdata $bit] \
      Y u_regs.eco1_written_$bit]
    add_cell u_regs.eco1_held_$bit NOR2xp33_ASAP7_75t_R [list A u_regs.eco1_reset B $stored Y u_regs.eco1_held_$bit]
  }
  add_cell u_regs.eco1_requested_$bit AO22x1_ASAP7_75t_R [list A1 u_regs.eco1_request A2 u_regs.eco1_written_$bit \
    B1 u_regs.eco1_no_request B2 u_regs.eco1_held_$bit Y u_regs.eco1_requested_$bit]
  # The written value takes the reset late, from the reset tree: it stands
  # by the multiplexer, and the write data, which stays still, has the wire
  dict set eco_place u_regs.eco1_written_$bit u_regs.eco1_requested_$bit
  add_cell u_regs.eco1_next_$bit AO22x1_ASAP7_75t_SL [list A1 u_regs.eco1_writable A2 u_regs.eco1_requested_$bit \
    B1 u_regs.eco1_not_writable B2 u_regs.eco1_held_$bit Y u_regs.eco1_next_$bit]
  set name "u_regs.min_length\\\[$bit\\\]\$_DFFE_PP_"
  add_cell $name $flop [list D u_regs.eco1_next_$bit QN $stored]
  lappend ::eco_new_flops $name
}

# Read back MIN_LENGTH at index 9, where the 1.2 read value is zero: each bit
# ORs the released value with the stored bit at index 9. Where a buffer
# drives the released value into the register alone, the OR takes the
# buffer's place and its wire, so that the path keeps its number of stages;
# else it stands beside the register.
foreach bit {0 1 2 3 4 5 6} {
  set hold [dict get $eco_registers "u_regs.rdata_hold\[$bit\]"]
  set old_net [[$hold findITerm D] getNet]
  set old [$old_net getName]
  add_cell u_regs.eco1_shown_$bit NOR2xp33_ASAP7_75t_R [list A u_regs.eco1_other_index B u_regs.eco1_min_length_$bit \
    Y u_regs.eco1_shown_$bit]
  set driver [net_driver $old_net]
  if { $driver ne "" && [string match BUFx* [[$driver getMaster] getName]] \
      && [llength [$old_net getITerms]] == 2 && [llength [$old_net getBTerms]] == 0 } {
    set source [[[$driver findITerm A] getNet] getName]
    set place [$driver getLocation]
    add_cell u_regs.eco1_read_$bit OR2x2_ASAP7_75t_SL [list A $source B u_regs.eco1_shown_$bit \
      Y u_regs.eco1_read_$bit]
    reconnect [$hold getName] D [existing_net u_regs.eco1_read_$bit]
    lappend eco_removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    dict set eco_place u_regs.eco1_read_$bit $place
  } else {
    add_cell u_regs.eco1_read_$bit OR2x2_ASAP7_75t_SL [list A $old B u_regs.eco1_shown_$bit \
      Y u_regs.eco1_read_$bit]
    reconnect [$hold getName] D [existing_net u_regs.eco1_read_$bit]
  }
}

# Error at index 9 only for a refused write, where 1.2 always gives one.
# The released error comes late, through the idle tree and the write rule.
# Where an inverter drives it into the error register alone, the multiplexer
# takes the inverter's input and inverts once itself (OAI22), so that the
# path keeps one stage in place of gaining one.
set error_hold [dict get $eco_registers u_regs.err_hold]
set old_error_net [[$error_hold findITerm D] getNet]
set old_error [$old_error_net getName]
set error_driver [net_driver $old_error_net]
if { $error_driver ne "" && [string match INVx* [[$error_driver getMaster] getName]] \
    && [llength [$old_error_net getITerms]] == 2 && [llength [$old_error_net getBTerms]] == 0 } {
  set error_source [[[$error_driver findITerm A] getNet] getName]
  add_cell u_regs.eco1_accepted AO21x1_ASAP7_75t_R [list A1 u_regs.eco1_writable A2 u_regs.eco1_legal \
    B [register_output u_regs.command_write] Y u_regs.eco1_accepted]
  add_cell u_regs.eco1_error OAI22xp5_ASAP7_75t_R [list A1 u_regs.eco1_other_index A2 u_regs.eco1_accepted \
    B1 u_regs.eco1_index B2 $error_source Y u_regs.eco1_error]
  reconnect [$error_hold getName] D [existing_net u_regs.eco1_error]
  dict set eco_place u_regs.eco1_accepted u_regs.eco1_error
  lappend eco_removed [$error_driver getName]
  odb::dbInst_destroy $error_driver
  odb::dbNet_destroy $old_error_net
} else {
  add_cell u_regs.eco1_refused AOI21xp5_ASAP7_75t_R [list A1 u_regs.eco1_writable A2 u_regs.eco1_legal \
    B [register_output u_regs.command_write] Y u_regs.eco1_refused]
  add_cell u_regs.eco1_error AO22x1_ASAP7_75t_R [list A1 u_regs.eco1_index A2 u_regs.eco1_refused \
    B1 u_regs.eco1_other_index B2 $old_error Y u_regs.eco1_error]
  reconnect [$error_hold getName] D [existing_net u_regs.eco1_error]
}

# Scorer
# Copy MIN_LENGTH next to the compare every cycle, reset to 32
set scorer_x 0
set scorer_y 0
foreach bit {0 1 2 3 4 5 6} {
  lassign [[dict get $eco_registers "u_scorer.select_length\[$bit\]"] getLocation] x y
  set scorer_x [expr { $scorer_x + $x / 7 }]
  set scorer_y [expr { $scorer_y + $y / 7 }]
}
dict set eco_anchor u_scorer [list [expr { round($scorer_x) }] [expr { round($scorer_y) }]]
set scorer_reset [quiet_reset_net $scorer_x $scorer_y]
add_cell u_scorer.eco1_reset INVx1_ASAP7_75t_R [list A $scorer_reset Y u_scorer.eco1_reset]
foreach bit {0 1 2 3 4 5 6} {
  if { $bit == 5 } {
    add_cell u_scorer.eco1_copy_$bit NAND2xp33_ASAP7_75t_R [list A $scorer_reset B u_regs.eco1_min_length_$bit \
      Y u_scorer.eco1_copy_$bit]
  } else {
    add_cell u_scorer.eco1_copy_$bit NOR2xp33_ASAP7_75t_R [list A u_scorer.eco1_reset B u_regs.eco1_min_length_$bit \
      Y u_scorer.eco1_copy_$bit]
  }
  set name "u_scorer.record_min_length\\\[$bit\\\]\$_DFF_P_"
  add_cell $name $flop [list D u_scorer.eco1_copy_$bit QN u_scorer.eco1_record_min_length_$bit]
  lappend ::eco_new_flops $name
  add_cell u_scorer.eco1_minimum_$bit INVx1_ASAP7_75t_R [list A u_scorer.eco1_record_min_length_$bit \
    Y u_scorer.eco1_minimum_$bit]
}

# Compare both lengths with the copy in parallel. A ripple of majority gates
# on the inverted length and the copy carries out exactly when the length is
# below the copy.
foreach length {select_length best_length} {
  set carry ""
  foreach bit {0 1 2 3 4 5 6} {
    set inverse [register_output "u_scorer.$length\[$bit\]"]
    if { $bit == 0 } {
      add_cell u_scorer.eco1_${length}_below_0 AND2x2_ASAP7_75t_R [list A $inverse B u_scorer.eco1_minimum_0 \
        Y u_scorer.eco1_${length}_below_0]
    } else {
      add_cell u_scorer.eco1_${length}_below_$bit MAJx2_ASAP7_75t_R [list A $inverse B u_scorer.eco1_minimum_$bit \
        C $carry Y u_scorer.eco1_${length}_below_$bit]
    }
    set carry u_scorer.eco1_${length}_below_$bit
  }
}

# Replace the logic that drives record_push, on each net that carries it
# from the released logic (the layout may hold copies in both polarities).
# Their loads stay on the nets. The larger length passes whenever the
# smaller does, so the OR of the two compares equals the better select of
# the RTL.
if { [llength $eco_tap(record_push)] != [llength $eco_tap(record_push_inverted)] } {
  error "ECO 1: record_push taps and polarities differ in number"
}
set push_nets {}
foreach name $eco_tap(record_push) {
  lappend push_nets [existing_net $name]
}
set released {}
foreach name $eco_tap(record_push_removed) {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "ECO 1: no cell $name to remove"
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      lappend released [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  lappend eco_removed $name
}
foreach name [lsort -unique $released] {
  set net [$block findNet $name]
  if { $name ni $push_nets && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
foreach push_net $push_nets inverted $eco_tap(record_push_inverted) {
  set cell u_scorer.eco1_record_push
  if { $push_net ne [lindex $push_nets 0] } {
    set cell u_scorer.eco1_record_push_[lsearch -exact $push_nets $push_net]
  }
  set push_inputs [list A1 u_scorer.eco1_select_length_below_6 A2 u_scorer.eco1_best_length_below_6 \
    B [register_output u_scorer.select_valid] C [register_output u_scorer.select_last] Y $push_net]
  if { $inverted } {
    add_cell $cell AO211x2_ASAP7_75t_R $push_inputs
  } else {
    add_cell $cell AOI211xp5_ASAP7_75t_R $push_inputs
  }
}

puts "ECO 1: [llength $eco_added] cells added, [llength $eco_removed] removed, [llength $eco_reconnected] pins reconnected"
foreach name $eco_removed {
  puts "ECO 1: removed $name"
}
foreach line $eco_reconnected {
  puts "ECO 1: reconnected $line"
}
