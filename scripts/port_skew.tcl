source [file join [file dirname [info script]] flat_setup.tcl]

set out_dir [flat_setting FLAT_OUT]
file mkdir $out_dir

set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

# The register clock pins among the start or end points of one stage from the given pins.
proc port_registers {pins side} {
  global clock_pins
  if {$side eq "from"} {
    set found [get_fanout -from $pins -endpoints_only -flat]
  } else {
    set found [get_fanin -to $pins -startpoints_only -flat]
  }
  set registers {}
  foreach pin $found {
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clock_pins $instance]} {
      set clock_pin [dict get $clock_pins $instance]
      dict set registers [get_full_name $clock_pin] $clock_pin
    }
  }
  return $registers
}

# TOP PORT REGISTERS
# The north-edge ports. The APB ports run on their own clock, and the scan, clock and reset
# pins carry no functional data at the core period.
set top_inputs [get_ports {req* epoch_in_valid epoch_in_data* epoch_out_ready}]
set top_outputs [get_ports {res* epoch_in_ready epoch_out_valid epoch_out_data*}]
set groups [list top [dict merge [port_registers $top_inputs from] [port_registers $top_outputs to]]]

# SLICE PORT REGISTERS
foreach name $flat_instances {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $name/*] {
    if {[string range [get_full_name $pin] [string length $name/] end] in {core_clk scan_en}} continue
    if {[string match */scan_* [get_full_name $pin]]} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  lappend groups $name [dict merge [port_registers $inputs from] [port_registers $outputs to]]
}

# ARRIVALS
# The rising clock edge at each register, early and late, for the driver to average. Arrivals
# are found only once timing has been updated.
sta::worst_slack_cmd max
set ps [expr {1e-12}]
set table [open [file join $out_dir arrivals.tsv] w]
foreach {group registers} $groups {
  if {![dict size $registers]} {
    flat_fail "no port registers found for $group"
  }
  dict for {name pin} $registers {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      if {$path eq "NULL" || ![regexp { core_clk \^ \(clock (prop|ideal)\)} [$path tag]]} {
        flat_fail "no rising edge of core_clk arrives at $name"
      }
      lappend times [format %.2f [expr {[$path arrival] / $ps}]]
    }
    puts $table "$group\t$name\t[join $times \t]"
  }
  puts "FLAT REGISTERS $group [dict size $registers]"
}
close $table

puts "FLAT DONE"
