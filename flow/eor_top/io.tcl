# PIN LAYER
# Pins on a horizontal edge need a vertical layer. M5 keeps them above the cells' local M3 wiring
# and leaves M7 to the supply straps and to the wires that climb the spine.
set pin_layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_center [expr {([$die xMin] + [$die xMax]) / 2}]

set layer [[ord::get_db_tech] findLayer $pin_layer]
set tracks [lsort -integer [[$block findTrackGrid $layer] getGridX]]
set pin_width [expr {[$layer getWidth] / double($dbu)}]
set pin_length 0.240

proc center_track {tracks x} {
  set best 0
  set index 0
  foreach track $tracks {
    if {abs($track - $x) < abs([lindex $tracks $best] - $x)} {
      set best $index
    }
    incr index
  }
  return $best
}

# Pins are placed on every step-th track, with the named pin on the track nearest the die's center.
proc place_edge {names edge step center_name} {
  upvar 1 tracks tracks die die dbu dbu pin_layer pin_layer pin_width pin_width
  upvar 1 pin_length pin_length die_center die_center
  set middle [center_track $tracks $die_center]
  set first [expr {$middle - $step * [lsearch -exact $names $center_name]}]
  set last [expr {$first + $step * ([llength $names] - 1)}]
  if {$first < 0 || $last >= [llength $tracks]} {
    utl::error FLW 901 "[llength $names] pins at $step tracks do not fit on the $edge edge"
  }
  if {$edge eq "north"} {
    set y [expr {([$die yMax] / double($dbu)) - $pin_length / 2}]
  } else {
    set y [expr {([$die yMin] / double($dbu)) + $pin_length / 2}]
  }
  set index $first
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      utl::error FLW 902 "$name is not a port of [[ord::get_db_block] getName]"
    }
    set x [expr {[lindex $tracks $index] / double($dbu)}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
      -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    incr index $step
  }
  utl::info FLW 903 "$edge edge: [llength $names] pins from x\
    [expr {[lindex $tracks $first] / double($dbu)}] to [expr {[lindex $tracks $last] / double($dbu)}] um"
}

# NORTH EDGE
# Every request, result and epoch pin, west to east as the pin-order file lists them. They are
# grouped at two tracks (0.096 um) around the spine, which keeps pipe 0 and pipe 3 close to the
# slices' pin edges and bounds the wires that must run along the north strip.
set order_file [file join [file dirname [info script]] pin_order.txt]
set stream [open $order_file]
set north {}
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend north $line
}
close $stream
place_edge $north north 2 [lindex $north [expr {[llength $north] / 2}]]

# SOUTH EDGE
# Scan, APB, clock and reset, at four tracks (0.192 um) under the spine. core_clk sits on the die's
# center line, where the tree climbs the spine.
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set south [list scan_en {*}[bus scan_in 17] \
  apb_pclk apb_presetn apb_psel apb_penable apb_pwrite {*}[bus apb_paddr 12] {*}[bus apb_pwdata 32] \
  core_rst_n core_clk \
  {*}[bus apb_prdata 32] apb_pready apb_pslverr {*}[bus scan_out 17]]
place_edge $south south 4 core_clk

# Any port missing from both lists would be left to the pin placer, so stop here instead.
set placed [concat $north $south]
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$term getName]] < 0} {
    utl::error FLW 904 "port [$term getName] has no place on the north or south edge"
  }
}
