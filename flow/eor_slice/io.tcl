# PIN ORDER
# North to south along the west (spine-side) edge. Requests and results lead,
# since they run to the north strip; clock and reset sit mid-group.
set pin_groups {
  req_valid req_data
  res_valid res_data
  evt_pulse
  core_clk core_rst_n
  win_valid win_low win_high
  tw_valid tw_table tw_way tw_index tw_data tw_busy
  scan_en scan_in scan_out
}
set pin_layers {M4 M6}
set pin_length 0.240
set edge_margin 1.080

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# COLLECT PORTS
set ordered {}
set seen {}
foreach group $pin_groups {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $group} {
      lappend bits [list 0 $name]
    } elseif {[regexp "^${group}\\\[(\\d+)\\\]$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 901 "io.tcl: no port matches group $group"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $bit 1]
    dict set seen [lindex $bit 1] 1
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $seen [$bterm getName]]} {
    utl::error FLW 902 "io.tcl: port [$bterm getName] is in no pin group"
  }
}

# NORTHERN HALF OF THE WEST EDGE
set die [$block getDieArea]
set west [expr {[$die xMin] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu) - $edge_margin}]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu + $edge_margin}]
set count [llength $ordered]
set step [expr {($top - $middle) / ($count - 1)}]

# PLACE ON TRACKS
# Neighbours alternate between M4 and M6, so each layer gets twice the pitch.
set used {}
set index 0
foreach name $ordered {
  set layer_name [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  set layer [$tech findLayer $layer_name]
  set tracks [[$block findTrackGrid $layer] getGridY]
  set wanted [expr {round(($top - $index * $step) * $dbu)}]
  set best ""
  foreach track $tracks {
    if {[dict exists $used $layer_name,$track]} continue
    if {$best eq "" || abs($track - $wanted) < abs($best - $wanted)} {
      set best $track
    }
  }
  dict set used $layer_name,$best 1
  set width [expr {[$layer getWidth] / double($dbu)}]
  place_pin -pin_name $name -layer $layer_name \
    -location [list [expr {$west + $pin_length / 2}] [expr {$best / double($dbu)}]] \
    -pin_size [list $pin_length $width] -force_to_die_boundary
  incr index
}
utl::info FLW 903 "io.tcl: placed $count pins on the west edge from [format %.2f $middle] to [format %.2f $top] um"
