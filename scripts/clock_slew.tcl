# SETTINGS
proc slew_fail {message} {
  puts "SLEW ERROR $message"
  exit 1
}

foreach name {SLEW_LIBERTY SLEW_NETLIST SLEW_SPEF SLEW_SDC SLEW_DESIGN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    slew_fail "$name is not set"
  }
}

# DESIGN
suppress_msg 1212
foreach path $::env(SLEW_LIBERTY) {
  if {![file readable $path]} {
    slew_fail "cannot read Liberty $path"
  }
  read_liberty $path
}
read_verilog $::env(SLEW_NETLIST)
link_design $::env(SLEW_DESIGN)
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# CLOCK NETWORK PINS
# Every pin that the timer places on a clock network, with its larger slew of the two edges.
sta::worst_slack_cmd max
set checked 0
set pins [lmap port [get_ports *] {sta::get_port_pin $port}]
foreach pin [concat $pins [get_pins -hierarchical *]] {
  if {![sta::is_clock $pin]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    slew_fail "no slew at [get_full_name $pin]"
  }
  puts "SLEW PIN [get_full_name $pin] $slew"
  incr checked
}
puts "SLEW COUNT $checked"
puts "SLEW DONE"
