set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set grid [[ord::get_db_tech] getManufacturingGrid]

# SLICES
# Found by master, so the abstract gives their size.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eor_slice"} {
    dict set slices [$inst getName] $inst
  }
}
if {[lsort [dict keys $slices]] ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
  utl::error FLW 910 "expected slices u_slice0 to u_slice3, found: [dict keys $slices]"
}
set master [[dict get $slices u_slice0] getMaster]
set slice_width [$master getWidth]
set slice_height [$master getHeight]

# STRIPS AND CHANNEL
# The north strip holds the port registers and the wires that run along it to the spine, the south
# strip the APB logic. Its height comes from the configuration. The channel between a near and a
# far slice may not exceed 12 um.
set north_strip [expr {round($::env(EOR_NORTH_STRIP) * $dbu)}]
set channel_limit [expr {round(12.0 * $dbu)}]

proc snap_down {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}
proc snap_up {value origin step} {
  return [expr {$origin + (($value - $origin + $step - 1) / $step) * $step}]
}

set west_x [$core xMin]
set east_x [snap_down [expr {[$core xMax] - $slice_width}] [$core xMin] $site_width]
set near_y [snap_down [expr {[$die yMax] - $north_strip - $slice_height}] [$core yMin] $row_height]
set far_y [snap_up [expr {$near_y - $channel_limit - $slice_height}] [$core yMin] $row_height]

# PLACEMENT
# Pipe 0 north-west, pipe 1 south-west, pipe 2 south-east, pipe 3 north-east. The west slices are
# mirrored, so every slice's pin edge faces the spine.
set plan [list \
  u_slice0 $west_x $near_y MY \
  u_slice1 $west_x $far_y MY \
  u_slice2 $east_x $far_y R0 \
  u_slice3 $east_x $near_y R0]
proc place_slice {name x y orient} {
  upvar 1 slices slices dbu dbu
  place_macro -macro_name $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -orientation $orient
  [dict get $slices $name] setPlacementStatus FIRM
}
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach {name x y orient} $plan {
  place_slice $name $x $y $orient
}

# place_macro puts each slice's pins on the routing tracks, which can move it by up to a track
# pitch. Where that widens the channel past its limit, the far pair moves up by a row.
for {set try 0} {$try < 4} {incr try} {
  lassign [box_of [dict get $slices u_slice0]] - near_bottom - -
  lassign [box_of [dict get $slices u_slice1]] - - - far_top
  if {$near_bottom - $far_top <= $channel_limit} {
    break
  }
  set far_y [expr {$far_y + $row_height}]
  place_slice u_slice1 $west_x $far_y MY
  place_slice u_slice2 $east_x $far_y R0
}

# CHECKS
foreach {name x y orient} $plan {
  set inst [dict get $slices $name]
  lassign [box_of $inst] x0 y0 x1 y1
  if {[$inst getOrient] ne $orient} {
    utl::error FLW 911 "$name is [$inst getOrient], planned $orient"
  }
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    utl::error FLW 912 "$name lies outside the core"
  }
  if {$x0 % $grid || $y0 % $grid} {
    utl::error FLW 913 "$name is off the manufacturing grid"
  }
}
lassign [box_of [dict get $slices u_slice0]] nw_x0 nw_y0 nw_x1 nw_y1
lassign [box_of [dict get $slices u_slice1]] sw_x0 sw_y0 sw_x1 sw_y1
lassign [box_of [dict get $slices u_slice2]] se_x0 se_y0 se_x1 se_y1
lassign [box_of [dict get $slices u_slice3]] ne_x0 ne_y0 ne_x1 ne_y1
set channel [expr {$nw_y0 - $sw_y1}]
set spine [expr {$ne_x0 - $nw_x1}]
if {$channel > $channel_limit || $channel <= 0} {
  utl::error FLW 914 "channel between near and far slices is [expr {$channel / double($dbu)}] um"
}
if {$spine <= 0 || $nw_x0 != $sw_x0 || $ne_x0 != $se_x0 || $nw_y0 != $ne_y0 || $sw_y0 != $se_y0} {
  utl::error FLW 915 "slices overlap or are out of line"
}
utl::info FLW 916 [format "spine %.3f um, channel %.3f um, north strip %.3f um, south strip %.3f um" \
  [expr {$spine / double($dbu)}] [expr {$channel / double($dbu)}] \
  [expr {([$die yMax] - $nw_y1) / double($dbu)}] [expr {($sw_y0 - [$die yMin]) / double($dbu)}]]

# PORT REGISTERS
# Each flop that a north-edge port feeds, or that drives one, directly or through one buffer or
# inverter, is fenced into the north strip under its pins. A flop between two two-pin nets has
# the same wire length anywhere on the line between them, so the placer would otherwise leave
# the far pipes' result registers down the spine. The detailed placer keeps every other cell out
# of a fence, so the top 6.48 um of the strip stay outside it for the port buffers, the hold
# buffers of the request inputs and the gates beside each register. A band of 3.24 um held
# about one cell area for each um2 of its own over the pin span, and detailed routing stalled
# there with some 230 markers in top-route-3 and top-route-4.
proc single_stage {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}
proc port_flops {net side depth} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne $side} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend flops $inst
    } elseif {$depth > 0 && [single_stage $inst]} {
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {[$other getIoType] ne $side && $next ne "NULL" && [$next getSigType] eq "SIGNAL"} {
          lappend flops {*}[port_flops $next $side [expr {$depth - 1}]]
        }
      }
    }
  }
  return $flops
}

set port_registers {}
foreach term [$block getBTerms] {
  if {[[$term getBBox] yMax] != [$die yMax] || [$term getNet] eq "NULL"} {
    continue
  }
  set side [expr {[$term getIoType] eq "INPUT" ? "INPUT" : "OUTPUT"}]
  foreach inst [port_flops [$term getNet] $side 1] {
    dict set port_registers [$inst getName] $inst
  }
}

set strip [odb::dbRegion_create $block north_strip]
$strip setRegionType EXCLUSIVE
odb::dbBox_create $strip [$core xMin] [expr {$nw_y1 + round(2.0 * $dbu)}] [$core xMax] \
  [expr {[$core yMax] - 24 * $row_height}]
set strip_group [odb::dbGroup_create $strip north_strip]
dict for {name inst} $port_registers {
  $strip_group addInst $inst
}
utl::info FLW 917 "[dict size $port_registers] port registers kept in the north strip"
