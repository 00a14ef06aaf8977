# Clock tree and flop slack of a sign-off run

set run $::env(LMF_SIGNOFF_RUN)
set out $::env(LMF_POWER_TABLES)

# Read the libraries that the power check read, with its layout and parasitics
set channel [open $run/power/power.tcl]
set text [read $channel]
close $channel
if { ![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libraries] } {
  error "power-read: no library list in $run/power/power.tcl"
}
foreach library $libraries {
  read_liberty $library
}
read_db $run/layout/final.odb
set spef $run/parasitics/SS.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Time the functional mode at SS as sign-off does
foreach {name value} {SIGNOFF_CORNER SS SIGNOFF_ROLE slow SIGNOFF_MODE func} {
  set ::env($name) $value
  set ::$name $value
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(LMF_SDC)
set_cmd_units -time ns -capacitance pF -resistance kOhm
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
puts [format "power-read: worst setup slack at SS %.1f ps" [expr { [sta::worst_slack_cmd max] * 1000 }]]

# Walk the clock nets from each clock port, level by level
proc output_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return $iterm
    }
  }
  return ""
}
proc walk { channel net level gated clock } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(ICG|BUF|INV|HB)} $master] } {
      continue
    }
    set output [output_pin $inst]
    if { $output eq "" } {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
    set slew [expr { [get_property $pin slew_max] * 1000 }]
    set fanout [expr { [llength [[$output getNet] getITerms]] - 1 }]
    puts $channel [join [list [$inst getName] $master $level $gated $fanout [format %.1f $slew] $clock] \t]
    walk $channel [$output getNet] [expr { $level + 1 }] [expr { $gated || [string match ICG* $master] }] $clock
  }
}
set block [ord::get_db_block]
set channel [open $out/tree.tsv w]
puts $channel [join {instance cell depth gated fanout slew_ps clock} \t]
foreach clock {clk clk_reg} {
  walk $channel [[$block findBTerm $clock] getNet] 1 0 $clock
}
close $channel

# Setup slack on each flop's data input and output, and its clock slew
set channel [open $out/flops.tsv w]
puts $channel [join {instance cell d_slack_ps q_slack_ps clk_slew_ps} \t]
foreach inst [get_cells -filter "ref_name =~ SDF*"] {
  set name [get_full_name $inst]
  set values {}
  foreach {pin property} {D slack_max QN slack_max CLK slew_max} {
    set value [get_property [get_pins $name/$pin] $property]
    if { $value eq "" } {
      error "power-read: no $property on $name/$pin"
    }
    lappend values [format %.1f [expr { $value * 1000 }]]
  }
  puts $channel [join [list $name [get_property $inst ref_name] {*}$values] \t]
}
close $channel
puts "power-read: wrote $out/tree.tsv and $out/flops.tsv"
