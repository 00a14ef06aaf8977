# Slack of the views under one SDC

proc note {text} {
  puts "sdc-timing: $text"
  flush stdout
}

proc run {} {
  set out $::env(LMF_OUT)
  file mkdir [file dirname $out]

  # Load the netlist and parasitics
  foreach library $::env(LMF_LIBERTY) {
    read_liberty $library
  }
  read_verilog $::env(LMF_NETLIST)
  link_design lmf
  read_spef $::env(LMF_SPEF)
  note "loaded [llength [get_cells *]] instances and $::env(LMF_SPEF)"

  # Read the constraints. Only the project's own need the tree flag, for the
  # budget procedures of the sdc.tcl that they source.
  if { $::env(LMF_TREE_BUILT) } {
    set ::clock_tree_built 1
  }
  note "reading $::env(LMF_SDC)"
  read_sdc $::env(LMF_SDC)
  note "read $::env(LMF_SDC)"
  note "sdc.tcl [expr { [llength [info commands at_mean_arrival]] ? "loaded" : "not loaded" }]"

  # Write the constraints back as the timer holds them
  write_sdc -no_timestamp -digits 4 $out.written.sdc

  # Keep warning 1010 out of the reports, which are parsed line by line. At
  # 1,111 ps the timer finds no common period of clk and clk_reg, which
  # does not matter, because every path between them is bounded by
  # set_max_delay with -ignore_clock_latency.
  suppress_msg 1010

  # Every endpoint, setup and hold
  foreach side {max min} {
    report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 3 \
      > $out.endpoints_$side.rpt
  }
  note "wrote the endpoints' slack"

  # Arrival at each reference register. This comes after the reports, because
  # sta crashes on an arrival property asked before timing is updated.
  set stream [open $out.written.sdc]
  set written [read $stream]
  close $stream
  set references [open $out.references.tsv w]
  foreach name [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} $written]] {
    regexp {\{([^\}]+)\}} $name -> name
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $references [join [list $name $early $late] \t]
    note "reference $name arrives at $early to $late ps"
  }
  close $references

  # Every port
  set stream [open $out.ports.tsv w]
  foreach object [get_ports *] {
    puts $stream [join [list [get_full_name $object] [get_property $object direction] \
      [get_property $object slack_max] [get_property $object slack_min]] \t]
  }
  close $stream
  note "ports: [llength [get_ports *]]"
}

if { [catch run message] } {
  note "failed: $message"
  exit 1
}
note done
exit 0
