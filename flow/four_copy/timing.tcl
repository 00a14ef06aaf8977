# Four-copy trial timing

set corner $::env(FOUR_CORNER)
set out $::env(FOUR_OUT)
set copies 4
set failed 0

proc verdict {ok} {
  if {$ok} { return PASS }
  incr ::failed
  return FAIL
}

# Read the views of one corner
read_lef $::env(FOUR_TECH_LEF)
read_lef $::env(FOUR_SLICE_LEF)
read_lef $::env(FOUR_MONITOR_LEF)
foreach lib $::env(FOUR_CELL_LIBS) {
  read_liberty $lib
}
read_liberty $::env(FOUR_SLICE_LIB)
read_verilog $out/lmf_card_trial.v
link_design lmf_card_trial
read_spef $out/lmf_card_trial.spef
read_sdc $::env(FOUR_SDC)

# Check that every copy is the one cell of the one Liberty view
set views {}
for {set copy 0} {$copy < $copies} {incr copy} {
  set cell [get_lib_cells -of_objects [get_cells u_copy$copy]]
  lappend views "[get_full_name $cell] [get_property $cell filename]"
}
set view_count [llength [lsort -unique $views]]
puts "four-copy: $corner: $copies copies linked to $view_count Liberty cell ([lindex $views 0])\
  [verdict [expr {$view_count == 1 && [llength $views] == $copies}]]"

# Find the mean register arrival of each copy clock
# The arrival at the copy's clock pin comes from the top's wiring, and the
# spread inside the copy from the Liberty view's clock tree arcs. The mean
# is taken midway between the earliest and latest register.
proc mean_arrival {clock} {
  with_output_to_variable text { report_clock_latency -include_internal_latency -clock $clock }
  set block [string range $text [string first "rise -> rise" $text] end]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $block -> early late]} {
    error "four-copy: no latency of $clock in:\n$text"
  }
  list $early $late [expr {($early + $late) / 2.0}]
}

set mean {}
for {set copy 0} {$copy < $copies} {incr copy} {
  foreach clock "c${copy}_clk c${copy}_clk_reg" {
    lassign [mean_arrival $clock] early late middle
    dict set mean $clock $middle
    puts [format "four-copy: %s: %s registers clocked %.1f to %.1f ps, launch and capture at %.1f ps" \
      $corner $clock $early $late $middle]
  }
}

# Port budgets in ps, counted from the mean register arrival
switch -- $::env(LMF_GRADE) {
  800 { lassign {560 500 440} axi_budget stream_budget match_budget }
  900 { lassign {498 445 392} axi_budget stream_budget match_budget }
  default { error "four-copy: LMF_GRADE is $::env(LMF_GRADE), not 800 or 900" }
}
set budgets [list \
  axi   axi_*   clk     $axi_budget \
  in    in_*    clk     $stream_budget \
  match match_* clk     $match_budget \
  reg   reg_*   clk_reg 5000]

proc finite {value} {
  expr {[string is double -strict $value] && $value == $value && abs($value) < 1e20}
}

proc worst {pin side} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${side}_$edge]
    if {[finite $value]} {
      lappend values $value
    }
  }
  if {![llength $values]} { return "" }
  if {$side eq "max"} { return [tcl::mathfunc::max {*}$values] }
  tcl::mathfunc::min {*}$values
}

proc has_arc {pin} {
  foreach edge [concat [get_timing_edges -to $pin] [get_timing_edges -from $pin]] {
    if {[$edge role] ne "wire"} { return 1 }
  }
  return 0
}

# Time the top wiring alone
# Each top pin is given a delay of 0 first, so the arrivals show what the
# wiring between the top pin and the copy pin takes.
set ports {}
for {set copy 0} {$copy < $copies} {incr copy} {
  foreach {interface pattern clock budget} $budgets {
    foreach pin [get_pins u_copy$copy/$pattern] {
      set name [string range [get_full_name $pin] [string length u_copy$copy/] end]
      set port [get_ports c${copy}_$name]
      set direction [get_property $pin direction]
      dict set ports $copy $interface $name [list $pin $port $direction]
      if {$direction eq "input"} {
        set_input_delay 0 -clock c${copy}_$clock $port
      } else {
        set_output_delay 0 -clock c${copy}_$clock $port
      }
    }
  }
}

set wiring {}
set unclocked {}
dict for {copy interfaces} $ports {
  dict for {interface names} $interfaces {
    dict for {name entry} $names {
      lassign $entry pin port direction
      if {![has_arc $pin]} {
        dict lappend unclocked $copy $name
        continue
      }
      if {$direction eq "input"} {
        set late [worst $pin max]
        set early [worst $pin min]
      } else {
        set late ""
        set early ""
        foreach edge {rise fall} {
          set at_copy [get_property $pin arrival_max_$edge]
          set at_top [get_property $port arrival_max_$edge]
          if {[finite $at_copy] && [finite $at_top]} { lappend late [expr {$at_top - $at_copy}] }
          set at_copy [get_property $pin arrival_min_$edge]
          set at_top [get_property $port arrival_min_$edge]
          if {[finite $at_copy] && [finite $at_top]} { lappend early [expr {$at_top - $at_copy}] }
        }
        set late [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] : ""}]
        set early [expr {[llength $early] ? [tcl::mathfunc::min {*}$early] : ""}]
      }
      if {$late eq "" || $early eq ""} {
        error "four-copy: no arrival through $name of u_copy$copy"
      }
      dict set wiring $copy $interface $name [list $late $early]
    }
  }
}

# List the ports without a timing arc in the view
# These are the slice's constant and unread ports, which the view leaves
# without arcs. Every copy must have the same set.
set lists [lsort -unique [lmap copy [dict keys $ports] {
  if {[dict exists $unclocked $copy]} { lsort [dict get $unclocked $copy] } else { list }
}]]
set untimed [lindex $lists 0]
puts "four-copy: $corner: [llength $untimed] ports of each copy have no arc in the view\
  ([join [lrange $untimed 0 3] {, }] ...) [verdict [expr {[llength $lists] == 1}]]"

# Apply the budgets
# Each top pin gets the budget less its own wiring, so that every copy pin
# sees exactly the budget from the mean register arrival. Hold counts from
# the same edge with a budget of 0.
foreach {interface pattern clock budget} $budgets {
  dict for {copy interfaces} $wiring {
    set launch [dict get $mean c${copy}_$clock]
    dict for {name delays} [dict get $interfaces $interface] {
      lassign $delays late early
      lassign [dict get $ports $copy $interface $name] pin port direction
      if {$direction eq "input"} {
        set_input_delay -max [expr {$launch + $budget - $late}] -clock c${copy}_$clock $port
        set_input_delay -min [expr {$launch - $early}] -clock c${copy}_$clock $port
      } else {
        set_output_delay -max [expr {$budget - $launch - $late}] -clock c${copy}_$clock $port
        set_output_delay -min [expr {-$launch - $early}] -clock c${copy}_$clock $port
      }
    }
  }
}

# Report the worst slack per copy and interface
set table [open $out/slack_$corner.txt w]
set paths [open $out/paths_$corner.rpt w]
puts $table "copy interface ports setup_ps hold_ps wiring_ps card_margin_ps"
foreach {interface pattern clock budget} $budgets {
  dict for {copy interfaces} $wiring {
    set setup 1e30
    set hold 1e30
    set longest 0
    dict for {name delays} [dict get $interfaces $interface] {
      lassign [dict get $ports $copy $interface $name] pin port direction
      set end [expr {$direction eq "input" ? $pin : $port}]
      set slack_setup [get_property $end slack_max]
      set slack_hold [get_property $end slack_min]
      if {![finite $slack_setup] || ![finite $slack_hold]} {
        error "four-copy: $name of u_copy$copy is not timed"
      }
      set setup [expr {min($setup, $slack_setup)}]
      set hold [expr {min($hold, $slack_hold)}]
      set longest [expr {max($longest, [lindex $delays 0])}]
    }
    set count [dict size [dict get $interfaces $interface]]
    set margin [expr {$budget - $longest}]
    puts $table [format "%d %s %d %.1f %.1f %.1f %.1f" $copy $interface $count $setup $hold $longest $margin]
    puts [format "four-copy: %s: copy %d %-5s %3d ports, setup %7.1f ps, hold %6.1f ps, card side %5.1f of %d ps %s" \
      $corner $copy $interface $count $setup $hold $longest $budget \
      [verdict [expr {$setup >= 0 && $hold >= 0 && $margin >= 0}]]]
    foreach side {max min} {
      with_output_to_variable text {
        report_checks -path_delay $side -through [get_pins u_copy$copy/$pattern] \
          -format full_clock_expanded -digits 1 -fields {slew cap}
      }
      puts $paths "== copy $copy $interface $side\n$text"
    }
  }
}
close $table
close $paths

# Check the slew and load limits of the copies' pins
# A limit broken at a copy input is the top's to mend, and one at a copy
# output is the view's.
with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
set inputs {}
set outputs {}
foreach line [split $text \n] {
  if {![string match *VIOLATED* $line]} continue
  if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    error "four-copy: unread line of the limit report: $line"
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin] || ![string match u_copy* $name]} {
    lappend inputs $name
  } elseif {[get_property $pin direction] eq "input"} {
    lappend inputs $name
  } else {
    lappend outputs $name
  }
}
set examples [expr {[llength $inputs] ? " ([join [lrange $inputs 0 3] {, }])" : ""}]
puts "four-copy: $corner: [llength $inputs] slew or load limits broken on the top's side$examples\
  [verdict [expr {[llength $inputs] == 0}]]"
set names [lsort -unique [lmap name $outputs { regsub {^u_copy[0-9]+/} $name {} }]]
set examples [expr {[llength $names] ? " ([join [lrange $names 0 7] {, }])" : ""}]
puts "four-copy: $corner: [llength $outputs] slew or load limits broken at copy outputs, on\
  [llength $names] ports of each copy$examples [verdict [expr {[llength $outputs] == 0}]]"

# Read the slew limit of every slice pin from the Liberty view
# The timer keeps these limits but shows none of them per pin, and the
# report above lists only the pins that break one. A pin takes its own
# max_transition, else its bus's, else the library's default.
set limits {}
set groups {}
set depth 0
set view [open $::env(FOUR_SLICE_LIB)]
while {[gets $view line] >= 0} {
  if {[regexp {^\s*(bus|pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> kind name]} {
    lappend groups [list $depth $name]
  } elseif {[regexp {^\s*(default_)?max_transition\s*:\s*([0-9.eE+-]+)\s*;} $line -> library value]} {
    if {$library ne ""} {
      dict set limits "" $value
    } elseif {[llength $groups] && [lindex $groups end 0] + 1 == $depth} {
      dict set limits [lindex $groups end 1] $value
    }
  }
  incr depth [regexp -all {\{} $line]
  incr depth -[regexp -all {\}} $line]
  while {[llength $groups] && $depth <= [lindex $groups end 0]} {
    set groups [lrange $groups 0 end-1]
  }
}
close $view

# Compare every switching copy output with its limit
# The slew is the copy's own output slew into the top wiring and the card's
# load. Outputs without an arc are the constant ones listed above.
set measured 0
set constant 0
set count 0
set over {}
set worst {"" 0 0 1e30}
for {set copy 0} {$copy < $copies} {incr copy} {
  foreach pin [get_pins u_copy$copy/*] {
    if {[get_property $pin direction] ne "output"} continue
    if {![has_arc $pin]} {
      incr constant
      continue
    }
    set name [string range [get_full_name $pin] [string length u_copy$copy/] end]
    set slew [get_property $pin slew_max]
    if {![finite $slew]} {
      error "four-copy: no slew at $name of u_copy$copy"
    }
    set limit ""
    foreach key [list $name [regsub {\[[0-9]+\]$} $name {}] ""] {
      if {[dict exists $limits $key]} {
        set limit [dict get $limits $key]
        break
      }
    }
    if {$limit eq ""} {
      error "four-copy: no max_transition for $name in $::env(FOUR_SLICE_LIB)"
    }
    incr measured
    if {$slew > $limit} {
      incr count
      dict lappend over $name $slew $limit
    }
    if {$limit - $slew < [lindex $worst 3] - [lindex $worst 2]} {
      set worst [list $name $copy $slew $limit]
    }
  }
}
if {!$measured} {
  error "four-copy: no switching copy output found"
}
lassign $worst name copy slew limit
puts [format "four-copy: %s: %d of %d switching copy outputs over their Liberty max_transition,\
  worst %s of copy %d at %.1f of %.1f ps, %d outputs without an arc left out %s" \
  $corner $count $measured $name $copy $slew $limit $constant [verdict [expr {$count == 0}]]]
dict for {name found} $over {
  set slews [lmap {slew limit} $found { format %.1f $slew }]
  puts [format "four-copy: %s: %s at %s ps on %d copies, over its %.1f ps" $corner $name \
    [join $slews { / }] [expr {[llength $found] / 2}] [lindex $found end]]
}

if {$failed} {
  puts "four-copy: $corner: $failed checks FAIL"
  exit 1
}
puts "four-copy: $corner: every check PASS"
