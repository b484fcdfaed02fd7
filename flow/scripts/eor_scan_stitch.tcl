set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height 10.8

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  utl::error FLW 931 "eor_scan_stitch.tcl: no scan_in ports"
}

# ORDER
# A serpentine over horizontal bands, cut into one run for each scan_in port.
set core_south [[$block getCoreArea] yMin]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set band [expr {int(($y - $core_south) / ($band_height * $dbu))}]
  set key [expr {$band % 2 ? -$x : $x}]
  lappend flops [list $band $key $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set flop_count [llength $flops]

# PORT ENDS
# Ports may already carry a buffer from buffer_ports: a chain then starts at
# that buffer's output and ends at its input.
proc scan_source {port} {
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          return [$output getNet]
        }
      }
    }
  }
  return $net
}

proc connect_scan_out {port net} {
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          $input disconnect
          $input connect $net
          return
        }
      }
    }
  }
  # No port buffer, since the RTL ties scan_out low. One is added beside the
  # port, because sign-off wants a buffer at every output that switches.
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] \
    "[string map {[ _ ] {}} [$port getName]]_buffer"]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  $buffer setLocation [$core xMin] [$port_box yMin]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create [ord::get_db_block] "[$buffer getName]_out"]
  $port disconnect
  $port connect $buffered
  [$buffer findITerm Y] connect $buffered
  [$buffer findITerm A] connect $net
}

# STITCH
# SDFH has only QN, so every chain inverts from flop to flop.
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {($chain + 1) * $flop_count / $chain_count}]
  set previous [scan_source [$block findBTerm "scan_in\[$chain\]"]]
  foreach entry [lrange $flops $first [expr {$last - 1}]] {
    set flop [lindex $entry 2]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      $output connect $previous
    }
  }
  connect_scan_out [$block findBTerm "scan_out\[$chain\]"] $previous
  utl::info FLW 932 "eor_scan_stitch.tcl: chain $chain holds [expr {$last - $first}] flops"
  set first $last
}

# UNUSED TIES
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      break
    }
  }
}
