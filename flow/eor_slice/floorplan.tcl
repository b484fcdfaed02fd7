# MACRO QUERIES
# Adjacency macros carry their way and bank in the instance path, the interface
# macro is told apart from the two encap banks by its path.
set adjacency_master fakeram_256x64
set table_master fakeram_256x128
set adjacency_index {way\D*(\d+).*bank\D*(\d+)}
set interface_pattern {*interface*}
set encap_bank {encap\D*(\d+)}

# PLAN
# From the east edge: adjacency bank 1 (pins west), compare channel, adjacency
# bank 0 (pins east), back to back with the encap column (pins west), builder
# channel, interface macro (pins east), then intake and output logic.
set adjacency_channel 14.56
set builder_channel 14.56

# A macro's lowest pin lies 48 nm above its edge. Stacked flush, the wire into
# it broke M4 spacing to the obstruction of the macro below, seven markers that
# detailed routing could not clear, so stacked macros stand four M4 pitches apart.
set stack_gap 0.192
global hold_strip hold_strip_density
set hold_strip 3.0        ;# pin-side strip kept half empty for hold buffers
set hold_strip_density 50

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set site_width 0.054
set row_height 0.270

set adjacency {}
set interface {}
set encap {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $adjacency_master} {
    if {![regexp $adjacency_index $name -> way bank]} {
      utl::error FLW 911 "floorplan.tcl: no way and bank in $name"
    }
    dict set adjacency $way,$bank $inst
  } elseif {$master eq $table_master && [string match $interface_pattern $name]} {
    lappend interface $inst
  } elseif {$master eq $table_master} {
    if {![regexp $encap_bank $name -> bank]} {
      utl::error FLW 912 "floorplan.tcl: no encap bank in $name"
    }
    dict set encap $bank $inst
  }
}
set ways [expr {[dict size $adjacency] / 2}]
if {$ways < 1 || [llength $interface] != 1 || [dict size $encap] != 2} {
  utl::error FLW 913 "floorplan.tcl: found [dict size $adjacency] adjacency, [llength $interface] interface and [dict size $encap] encap macros"
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc macro_size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# PIN ACCESS
# The macros' pins are 24 nm squares on M4 at one edge, inside an M4 obstruction
# that covers the whole macro. An access wire that is off the pin by a few nm,
# or a via on the pin, then overlaps the obstruction: with the kit's row origin
# every pin sat 6 nm off its M4 track, and detailed routing left some 300 shorts
# at the pin edges and could not converge. Each macro is therefore raised until
# its pin centres lie on M4 tracks, and moved west off any M5 track that runs
# through its pin column, so that the router reaches every pin by a plain M4
# wire on its track.
proc first_pin_box {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      return [[lindex [$mterm getMPins] 0] getBBox]
    }
  }
}

proc clear_of_tracks {inst x orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set pin_box [first_pin_box $master]
  set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]] getGridX]
  for {set tries 0} {$tries < 8} {incr tries} {
    set origin [expr {round($x * $dbu)}]
    if {$orientation eq "R0"} {
      set low [expr {$origin + [$pin_box xMin]}]
      set high [expr {$origin + [$pin_box xMax]}]
    } else {
      set low [expr {$origin + [$master getWidth] - [$pin_box xMax]}]
      set high [expr {$origin + [$master getWidth] - [$pin_box xMin]}]
    }
    set crossed 0
    foreach track $tracks {
      if {$track >= $low && $track <= $high} {
        set crossed 1
        break
      }
    }
    if {!$crossed} {
      return $x
    }
    set x [expr {$x - 0.054}]
  }
  utl::error FLW 916 "floorplan.tcl: no position clear of M5 tracks for [$inst getName]"
}

proc on_tracks {inst y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin_box [first_pin_box [$inst getMaster]]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  lassign [$grid getGridPatternY 0] first count pitch
  set center [expr {round($y * $dbu) + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set raise [expr {(($first - $center) % $pitch + $pitch) % $pitch}]
  return [expr {(round($y * $dbu) + $raise) / double($dbu)}]
}

# Places a macro by its lower-left corner, locked, with a partial blockage along
# its pin edge. Pins are on the west edge in R0 and on the east edge in MY.
# ORFS sources this file inside a procedure, hence the globals.
proc place_ram {inst x y orientation} {
  global hold_strip hold_strip_density
  lassign [macro_size $inst] width height
  set y [on_tracks $inst $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  if {$orientation eq "R0"} {
    set strip [list [expr {$x - $hold_strip}] $y $x [expr {$y + $height}]]
  } else {
    set strip [list [expr {$x + $width}] $y [expr {$x + $width + $hold_strip}] [expr {$y + $height}]]
  }
  create_blockage -region $strip -max_density $hold_strip_density
}

# ADJACENCY COLUMNS
# Way 0 is the northern row. Each way's two banks face each other, so its bank
# select mux sits between them.
lassign [macro_size [dict get $adjacency 0,0]] adjacency_width adjacency_height
set core_height [expr {[$core yMax] / double($dbu) - $core_south}]
if {$ways * $adjacency_height + ($ways - 1) * $stack_gap + 0.048 > $core_height} {
  utl::error FLW 915 "floorplan.tcl: $ways adjacency rows of $adjacency_height um exceed the core height of $core_height um"
}
set bank1_x [snap [expr {$core_east - $adjacency_width}] $site_width]
set bank1_x [clear_of_tracks [dict get $adjacency 0,1] $bank1_x R0]
set bank0_x [snap [expr {$bank1_x - $adjacency_channel - $adjacency_width}] $site_width]
set bank0_x [clear_of_tracks [dict get $adjacency 0,0] $bank0_x MY]
for {set way 0} {$way < $ways} {incr way} {
  set y [expr {$core_south + ($ways - 1 - $way) * ($adjacency_height + $stack_gap)}]
  place_ram [dict get $adjacency $way,0] $bank0_x $y MY
  place_ram [dict get $adjacency $way,1] $bank1_x $y R0
}

# ENCAP AND INTERFACE
lassign [macro_size [dict get $encap 0]] table_width table_height
set encap_x [snap [expr {$bank0_x - $table_width}] $site_width]
set encap_x [clear_of_tracks [dict get $encap 0] $encap_x R0]
place_ram [dict get $encap 0] $encap_x [expr {$core_south + $table_height + $stack_gap}] R0
place_ram [dict get $encap 1] $encap_x $core_south R0
# BACK-TO-BACK GAP
# The encap column stands a fraction of a micron west of adjacency bank 0, off
# the M5 tracks. The router took that slot as a channel and left an M4 spacing
# marker against the adjacency obstruction, so the slot is blocked up to M4,
# the macros' own obstruction layers.
set encap_east [expr {$encap_x + $table_width}]
set column_north [expr {$core_south + $ways * $adjacency_height + ($ways - 1) * $stack_gap + $row_height}]
if {$bank0_x - $encap_east < 1.0} {
  set tech [[ord::get_db] getTech]
  foreach layer_name {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [expr {round($encap_east * $dbu)}] [expr {round($core_south * $dbu)}] \
      [expr {round($bank0_x * $dbu)}] [expr {round($column_north * $dbu)}]
  }
  utl::info FLW 917 "floorplan.tcl: [format %.3f [expr {$bank0_x - $encap_east}]] um between encap and adjacency columns blocked on M1 to M4"
}

set interface_x [snap [expr {$encap_x - $builder_channel - $table_width}] $site_width]
set interface_x [clear_of_tracks [lindex $interface 0] $interface_x MY]
set interface_y [expr {$core_south + [snap [expr {$table_height / 2}] $row_height]}]
place_ram [lindex $interface 0] $interface_x $interface_y MY

utl::info FLW 914 "floorplan.tcl: [expr {2 * $ways + 3}] macros placed, [format %.2f [expr {$interface_x - $core_west}]] um left for intake and output logic"
