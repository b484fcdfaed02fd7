set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 921 "eor_scan_swap.tcl: no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# SWAP
# DFFHQN and SDFH both have QN only, so the function is kept. SI stays open
# until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  if {$twin eq "NULL"} {
    utl::error FLW 922 "eor_scan_swap.tcl: no scan twin for $master_name"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# CHECK
# Anything sequential left without a scan twin would break a chain.
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend left "[$inst getName] ($master_name)"
  }
}
if {[llength $left]} {
  utl::error FLW 923 "eor_scan_swap.tcl: [llength $left] registers have no scan twin, first [lindex $left 0]"
}
utl::info FLW 924 "eor_scan_swap.tcl: $swapped flops swapped to SDFH"
