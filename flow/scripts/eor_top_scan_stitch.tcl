set block [ord::get_db_block]
set die [$block getDieArea]
set ::eor_center_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set ::eor_center_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set core_chains 16
set apb_chain 16

# RESET SYNCHRONIZER SCAN
# No scan flop has an asynchronous reset, so the reset synchronizers keep their flops, each with
# a scan mux in front of D (AO22 of scan_en and its inverse), and scan_en holds their reset off
# while shifting. With scan_en low both are transparent, which is how func and equivalence see them.
# scan_en has its port buffer by now, so the new cells take the net that the scan flops use.
set scan_enable NULL
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_enable [[$inst findITerm SE] getNet]
    break
  }
}
if {$scan_enable eq "NULL"} {
  utl::error FLW 936 "eor_top_scan_stitch.tcl: no scan_en net on the scan flops"
}
set ::eor_scan_mux {}
set reset_syncs {}
foreach inst [$block getInsts] {
  if {![string match DFFASRHQN* [[$inst getMaster] getName]]} continue
  if {![regexp {^(u_(core|apb)_reset_sync)\.} [$inst getName] -> sync]} {
    utl::error FLW 937 "eor_top_scan_stitch.tcl: [$inst getName] has an asynchronous reset outside the reset synchronizers"
  }
  dict lappend reset_syncs $sync $inst
}
if {[dict size $reset_syncs] != 2} {
  utl::error FLW 938 "eor_top_scan_stitch.tcl: [dict size $reset_syncs] reset synchronizers found, expected 2"
}

set db [ord::get_db]
dict for {sync flops} $reset_syncs {
  lassign [[lindex $flops 0] getLocation] x y
  set reset [[[lindex $flops 0] findITerm RESETN] getNet]

  set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] "${sync}_scan_en_inverter"]
  set scan_enable_n [odb::dbNet_create $block "${sync}_scan_en_n"]
  [$inverter findITerm A] connect $scan_enable
  [$inverter findITerm Y] connect $scan_enable_n

  set gate [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_R] "${sync}_scan_reset_gate"]
  set gated_reset [odb::dbNet_create $block "${sync}_scan_reset_n"]
  [$gate findITerm A] connect $reset
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated_reset

  set placed [list $inverter $gate]
  foreach flop $flops {
    if {[[$flop findITerm RESETN] getNet] ne $reset} {
      utl::error FLW 939 "eor_top_scan_stitch.tcl: the flops of $sync have different resets"
    }
    [$flop findITerm RESETN] disconnect
    [$flop findITerm RESETN] connect $gated_reset

    regexp {\.([a-z0-9_]+)} [$flop getName] -> register
    set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_R] "${sync}_${register}_scan_mux"]
    set data [[$flop findITerm D] getNet]
    set muxed [odb::dbNet_create $block "${sync}_${register}_scan_d"]
    [$flop findITerm D] disconnect
    [$mux findITerm A1] connect $scan_enable
    [$mux findITerm B1] connect $scan_enable_n
    [$mux findITerm B2] connect $data
    [$mux findITerm Y] connect $muxed
    [$flop findITerm D] connect $muxed
    dict set ::eor_scan_mux [$flop getName] $mux
    lappend placed $mux
  }

  foreach inst $placed {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 940 "eor_top_scan_stitch.tcl: $sync takes a scan mux on [llength $flops] flops and scan_en on its reset"
}

# The scan input of a chain element: SI of a scan flop, or the scan leg of a synchronizer's mux.
proc eor_scan_input {flop} {
  if {[dict exists $::eor_scan_mux [$flop getName]]} {
    return [[dict get $::eor_scan_mux [$flop getName]] findITerm A2]
  }
  return [$flop findITerm SI]
}

# CLOCK DOMAINS
# Each flop takes the domain of the clock port that reaches it through buffers, inverters and
# clock gates.
proc eor_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc eor_domain_flops {port_name} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $port_name] getNet]]
  set seen {}
  set flops {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set scan_flop [expr {[string match SDFH* $master] || [dict exists $::eor_scan_mux [$inst getName]]}]
      if {$scan_flop && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      } elseif {[regexp {^(ICG|BUF|INV|CKINV|HB)} $master]} {
        set next [eor_output_net $inst]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  return $flops
}

# UNITS
# A synchronizer's first stage always shifts straight into its second, so that no chain ends
# on it and its output reaches no other flop.
proc eor_units {flops} {
  set block [ord::get_db_block]
  set names {}
  foreach inst $flops {
    dict set names [$inst getName] $inst
  }
  set followers {}
  dict for {name inst} $names {
    if {![string match *stage1_q* $name]} continue
    set follower ""
    set candidates [list [string map {stage1_q q} $name] [string map {stage1_q stage2_q} $name] [string map {stage1_q rst_out_n} $name]]
    foreach candidate $candidates {
      if {[dict exists $names $candidate]} {
        set follower $candidate
        break
      }
    }
    if {$follower eq ""} {
      utl::error FLW 981 "eor_top_scan_stitch.tcl: no second stage for $name in its domain"
    }
    dict set followers $name $follower
  }
  set paired [dict values $followers]
  set units {}
  dict for {name inst} $names {
    if {$name in $paired} continue
    lassign [$inst getLocation] x y
    set members [list $inst]
    if {[dict exists $followers $name]} {
      lappend members [dict get $names [dict get $followers $name]]
    }
    lappend units [list $x $y $members]
  }
  return $units
}

# ORDER
# Nearest neighbour from one end. The result runs from that end.
proc eor_nearest_order {units x y} {
  set order {}
  while {[llength $units]} {
    set best 0
    set best_distance -1
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    lassign $unit x y
  }
  return $order
}

proc eor_angle {x y} {
  return [expr {atan2($y - $::eor_center_y, $x - $::eor_center_x)}]
}

proc eor_pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eor_port_xy {port_name} {
  set box [[[ord::get_db_block] findBTerm $port_name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# STITCH
proc eor_stitch {first_net units} {
  set previous $first_net
  set count 0
  foreach unit $units {
    foreach flop [lindex $unit 2] {
      set scan_input [eor_scan_input $flop]
      $scan_input disconnect
      $scan_input connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
        $output connect $previous
      }
      incr count
    }
  }
  return [list $previous $count]
}

proc eor_port_net {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${port_name}_net"]
    $port connect $net
  }
  return $net
}

# A slice's scan_out reaches its port through the RTL's own wire, by now with the port buffer
# and any placement buffers on it. The chain keeps that path, because moving the pin onto the
# port's net gives the net a second driver, which stops repair at global route (RSZ-0074).
proc eor_reaches_port {iterm port_name} {
  set queue [list [$iterm getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach term [$net getBTerms] {
      if {[$term getName] eq $port_name} {
        return 1
      }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || ![regexp {^BUF} [[[$load getInst] getMaster] getName]]} continue
      lappend queue [eor_output_net [$load getInst]]
    }
  }
  return 0
}

# CORE CHAINS
# Core chain c runs from scan_in[c] through the chain of slice c / 4 that starts at its
# scan_in[c % 4], then through a top segment and its tail register to scan_out[c]. The core
# flops left after the tails are cut by angle around the die centre into sixteen runs of equal
# size, and each run goes to the slice pin nearest it in the same order.
# HEAD REGISTERS
# The RTL registers each core scan_in port once before its slice. That register heads the chain,
# so its scan input takes the net of its D and it stays out of the top segments.
proc eor_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The flop that drives a slice pin, and the buffers and inverters between them.
proc eor_head_flop {slice_input} {
  set net [$slice_input getNet]
  set between {}
  while {$net ne "NULL"} {
    set driver [eor_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list $inst $between]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} break
    lappend between $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list NULL {}]
}

proc eor_from_port {net port_name} {
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      if {[$term getName] eq $port_name} {
        return 1
      }
    }
    set driver [eor_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set heads {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set slice [$block findInst "u_slice[expr {$chain / 4}]"]
  set slice_input [$slice findITerm "scan_in\[[expr {$chain % 4}]\]"]
  lassign [eor_head_flop $slice_input] head between
  if {$head eq "NULL"} {
    utl::error FLW 909 "eor_top_scan_stitch.tcl: no head register drives [$slice getName] scan_in\[[expr {$chain % 4}]\]"
  }
  set data [[$head findITerm D] getNet]
  if {![eor_from_port $data "scan_in\[$chain\]"]} {
    utl::error FLW 942 "eor_top_scan_stitch.tcl: [$head getName] is not loaded from scan_in\[$chain\]"
  }
  dict set heads $chain $head

  # The head register goes beside its slice's pin, on the spine side, among the other core_clk
  # flops, and so do the cells between them. Global placement left the heads by their
  # south-edge ports, where the tree gave four of them one leaf with a port register 160 um to
  # the north (top-scanreg-1).
  lassign [eor_pin_xy $slice_input] x y
  set offset [expr {3 * [$block getDbUnitsPerMicron]}]
  foreach inst [list $head {*}$between] {
    set shift $offset
    if {$x > $::eor_center_x} {
      set shift [expr {-$offset - [[$inst getMaster] getWidth]}]
    }
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus PLACED
  }
}
set head_names [lmap head [dict values $heads] {$head getName}]

set core_units [eor_units [lmap flop [eor_domain_flops core_clk] {
  if {[$flop getName] in $head_names} continue
  set flop
}]]
set apb_units [eor_units [eor_domain_flops apb_pclk]]

# TAIL REGISTERS
# Each core chain ends on the core flop nearest its scan_out port, at the south end of the spine.
# Ended wherever its segment's tour stopped, chain 6 left res0_data[46] in the north strip to drive
# scan_out[6] across the die, the worst setup path of the functional mode at +2.5 ps (rebuild-13).
# Synchronizer pairs stay in the segments. The long hop moves inside the chain, between two flops.
set tails {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lassign [eor_port_xy "scan_out\[$chain\]"] port_x port_y
  set best -1
  set best_distance -1
  set index 0
  foreach unit $core_units {
    if {[llength [lindex $unit 2]] == 1} {
      set distance [expr {abs([lindex $unit 0] - $port_x) + abs([lindex $unit 1] - $port_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    utl::error FLW 947 "eor_top_scan_stitch.tcl: no core flop is left to end chain $chain"
  }
  dict set tails $chain [lindex $core_units $best]
  set core_units [lreplace $core_units $best $best]
  utl::info FLW 948 "eor_top_scan_stitch.tcl: chain $chain ends on [[lindex [dict get $tails $chain] 2 0] getName],\
    [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um from scan_out\[$chain\]"
}

set slice_pins {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set slice [$block findInst "u_slice[expr {$chain / 4}]"]
  set pin [$slice findITerm "scan_in\[[expr {$chain % 4}]\]"]
  lassign [eor_pin_xy $pin] x y
  lappend slice_pins [list [eor_angle $x $y] $chain $x $y]
}
set slice_pins [lsort -real -index 0 $slice_pins]

set sorted {}
foreach unit $core_units {
  lappend sorted [list [eor_angle [lindex $unit 0] [lindex $unit 1]] $unit]
}
set sorted [lsort -real -index 0 $sorted]
set unit_count [llength $sorted]
set runs {}
for {set run 0} {$run < $core_chains} {incr run} {
  set first [expr {$run * $unit_count / $core_chains}]
  set last [expr {($run + 1) * $unit_count / $core_chains - 1}]
  lappend runs [lmap entry [lrange $sorted $first $last] {lindex $entry 1}]
}

set best_shift 0
set best_cost -1
for {set shift 0} {$shift < $core_chains} {incr shift} {
  set cost 0.0
  for {set run 0} {$run < $core_chains} {incr run} {
    lassign [lindex $slice_pins [expr {($run + $shift) % $core_chains}]] - - pin_x pin_y
    foreach unit [lindex $runs $run] {
      set cost [expr {$cost + abs([lindex $unit 0] - $pin_x) + abs([lindex $unit 1] - $pin_y)}]
    }
  }
  if {$best_cost < 0 || $cost < $best_cost} {
    set best_shift $shift
    set best_cost $cost
  }
}

# The head register and the slice chain come first and the top segment after it. With the
# segment ahead of the slice, scan_out[15] missed its output budget by 59 ps at SS in
# functional mode. The port buffer of scan_out[c] is moved from the slice's scan_out to the
# segment's last flop.
proc eor_port_buffer_input {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  utl::error FLW 995 "eor_top_scan_stitch.tcl: $port_name has no port buffer"
}

for {set run 0} {$run < $core_chains} {incr run} {
  lassign [lindex $slice_pins [expr {($run + $best_shift) % $core_chains}]] - chain pin_x pin_y
  set slice [$block findInst "u_slice[expr {$chain / 4}]"]
  set slice_output [$slice findITerm "scan_out\[[expr {$chain % 4}]\]"]

  if {![eor_reaches_port $slice_output "scan_out\[$chain\]"]} {
    utl::error FLW 994 "eor_top_scan_stitch.tcl: [$slice getName] [[$slice_output getMTerm] getName] does not reach scan_out\[$chain\]"
  }
  # Buffers that synthesis put between the slice and the port buffer stay at the chain's head.
  set port_input [eor_port_buffer_input "scan_out\[$chain\]"]
  set head [$port_input getNet]
  $port_input disconnect

  set head_flop [dict get $heads $chain]
  set head_input [eor_scan_input $head_flop]
  $head_input disconnect
  $head_input connect [[$head_flop findITerm D] getNet]

  lassign [eor_pin_xy $slice_output] x y
  set units [eor_nearest_order [lindex $runs $run] $x $y]
  lappend units [dict get $tails $chain]
  lassign [eor_stitch $head $units] last count
  $port_input connect $last
  utl::info FLW 982 "eor_top_scan_stitch.tcl: chain $chain runs through [$head_flop getName], [$slice getName] scan_in\[[expr {$chain % 4}]\], then $count top flops"
}

# APB CHAIN
# scan_out[16] is tied low in the RTL. Its port buffer now takes the chain's end. scan_in[16]
# has no load in the RTL, so it came through port buffering without a buffer, and one is added
# beside the port.
lassign [eor_port_xy "scan_in\[$apb_chain\]"] x y
set units [eor_nearest_order $apb_units $x $y]
set in_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_in_${apb_chain}_buffer"]
$in_buffer setLocation [expr {round($x)}] [expr {round($y)}]
$in_buffer setPlacementStatus PLACED
[$in_buffer findITerm A] connect [eor_port_net "scan_in\[$apb_chain\]"]
set in_net [odb::dbNet_create $block "scan_in_${apb_chain}_buffered"]
[$in_buffer findITerm Y] connect $in_net
lassign [eor_stitch $in_net $units] last count

set out_port [$block findBTerm "scan_out\[$apb_chain\]"]
set out_net [$out_port getNet]
set rewired 0
if {$out_net ne "NULL"} {
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[regexp {^BUF} [[$driver getMaster] getName]]} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          $input disconnect
          $input connect $last
          set rewired 1
        }
      }
    } else {
      $iterm disconnect
    }
  }
}
if {!$rewired} {
  $out_port disconnect
  $out_port connect $last
}
utl::info FLW 983 "eor_top_scan_stitch.tcl: chain $apb_chain holds $count APB flops"

# UNUSED TIES
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [eor_output_net $inst]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# CHECK
set open 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
dict for {name mux} $::eor_scan_mux {
  if {[[$mux findITerm A2] getNet] eq "NULL"} {
    incr open
  }
}
if {$open} {
  utl::error FLW 984 "eor_top_scan_stitch.tcl: $open scan flops outside every chain"
}
set shared 0
foreach net [$block getNets] {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers > 1} {
    utl::warn FLW 995 "eor_top_scan_stitch.tcl: [$net getName] has $drivers drivers"
    incr shared
  }
}
if {$shared} {
  utl::error FLW 993 "eor_top_scan_stitch.tcl: $shared nets with more than one driver"
}
