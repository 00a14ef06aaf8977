# SRAM clock pins

# The tree builder gives SRAMs a tree of their own, which clocked them well
# ahead of their read registers. Their clock pins are taken off the clock net
# before the tree is built, and each SRAM is then hung on the register tree at
# the point whose arrival comes closest to that at its read registers.

proc sram_clock_pins { block } {
  set pins {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL" } {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc sram_output_pins { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend pins $iterm
    }
  }
  return $pins
}

proc is_flop { inst } {
  string match SDF* [[$inst getMaster] getName]
}

proc is_clock_buffer { inst } {
  regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Flops that capture an SRAM's read data within a few levels of logic
proc read_registers { inst } {
  set found {}
  set visited [dict create]
  set frontier {}
  foreach iterm [sram_output_pins $inst] {
    lappend frontier [$iterm getNet]
  }
  for { set level 0 } { $level < 8 && [llength $frontier] && ![llength $found] } { incr level } {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        if { [$load isOutputSignal] } {
          continue
        }
        set cell [$load getInst]
        if { [dict exists $visited [$cell getName]] } {
          continue
        }
        dict set visited [$cell getName] 1
        if { [is_flop $cell] } {
          if { [[$load getMTerm] getName] eq "D" } {
            lappend found $cell
          }
        } elseif { ![[$cell getMaster] isBlock] } {
          foreach output [sram_output_pins $cell] {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Net at the top of a branch, reached through the tree's buffers
proc branch_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq "NULL" || ![is_clock_buffer [$driver getInst]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

proc centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc disconnect_sram_clocks { block } {
  set ::sram_clock_nets [dict create]
  foreach iterm [sram_clock_pins $block] {
    set inst [$iterm getInst]
    dict set ::sram_clock_nets [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
  }
  puts "Took [llength [dict keys $::sram_clock_nets]] SRAMs off the clock net for the tree"
}

# Nets of the tree under a root, each driven by one of the tree's buffers
proc tree_nets { block root } {
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [string match sram_clock_* [$net getName]] } {
      continue
    }
    set driver [net_driver $net]
    if { $driver ne "NULL" && [is_clock_buffer [$driver getInst]] && [branch_root $net] eq $root } {
      lappend nets $net
    }
  }
  return $nets
}

proc pin_centre { iterm } {
  set box [$iterm getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc sram_clock_arrival { name } {
  set pin [expr { [[[ord::get_db_block] findInst $name] findITerm clk] ne "NULL" ? "clk" : "rclk" }]
  get_property [get_pins $name/$pin] arrival_max_rise
}

proc read_register_arrival { block name } {
  set sum 0.0
  set count 0
  foreach flop [read_registers [$block findInst $name]] {
    set sum [expr { $sum + [get_property [get_pins [$flop getName]/CLK] arrival_max_rise] }]
    incr count
  }
  expr { $count ? $sum / $count : "" }
}

# Give each SRAM a buffer at its clock pin, fed from the tree net that brings
# the SRAM's clock closest to the mean arrival at its read registers. Nets of
# the tree near the pin are tried in turn and timed. Needs the constraints,
# propagated clocks and estimated parasitics.
proc hang_sram_clocks { block tries } {
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set report [open $::env(REPORTS_DIR)/sram_clocks.rpt w]
  puts $report "SRAM, tree net, clock arrival ps, mean arrival at its read registers ps"
  set nets_of [dict create]
  set index 0
  foreach {name root_name} $::sram_clock_nets {
    set inst [$block findInst $name]
    set root [$block findNet $root_name]
    if { ![dict exists $nets_of $root_name] } {
      dict set nets_of $root_name [tree_nets $block $root]
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getName] in {clk wclk rclk} } {
        lappend pins $iterm
      }
    }

    # Buffer at the clock pin
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
    lassign [pin_centre [lindex $pins 0]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # Without read registers, aim at the latest arrival among the tree's nets
    set target [read_register_arrival $block $name]
    set candidates {}
    foreach candidate [dict get $nets_of $root_name] {
      set driver [[net_driver $candidate] getInst]
      set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
      lappend candidates [list $candidate [distance [centre $driver] [list $x $y]] $arrival]
    }
    if { $target eq "" } {
      set target [lindex [lsort -real -index 2 $candidates] end 2]
    }

    # Try the nearest nets that arrive early enough to leave room for the buffer
    set early {}
    foreach candidate $candidates {
      if { [lindex $candidate 2] < $target - 10 } {
        lappend early $candidate
      }
    }
    set best ""
    set best_offset 0
    set input [$buffer findITerm A]
    foreach candidate [lrange [lsort -integer -index 1 $early] 0 [expr { $tries - 1 }]] {
      $input connect [lindex $candidate 0]
      estimate_parasitics -placement
      set offset [expr { [sram_clock_arrival $name] - $target }]
      if { $best eq "" || abs($offset) < abs($best_offset) } {
        set best [lindex $candidate 0]
        set best_offset $offset
      }
      $input disconnect
    }
    if { $best eq "" } {
      utl::error FLW 731 "No net of the clock tree found for SRAM $name"
    }
    $input connect $best
    estimate_parasitics -placement
    puts $report [format "%-34s %-24s %7.1f %7.1f" $name [$best getName] [sram_clock_arrival $name] $target]
    incr index
  }
  close $report
  puts "Hung $index SRAMs on the register tree"
}
