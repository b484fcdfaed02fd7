source $::env(SCRIPTS_DIR)/load.tcl

# One corner a session: with several loaded, every view gets the slow corner's
# clock-to-output, which hides hold at the top.
set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 961 "eor_abstract.tcl: set CORNERS to one corner, not $::env(CORNERS)"
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS
# The flow's SDC is read with the clock port left undriven: write_timing_model
# would count the driving cell into every arc, while the top drives the pin
# from its own tree.
rename set_driving_cell eor_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set kept {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend kept $port
    }
  }
  eor_set_driving_cell {*}[lrange $args 0 end-1] $kept
}
set ::clock_tree_built 1
read_sdc $::env(EOR_FLOW_SDC)
rename set_driving_cell {}
rename eor_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# INSERTION DELAY
# The mean arrival at the registers, as the port budgets count it. The top
# drives this slice's clock pin early by it.
foreach clock [all_clocks] {
  set name [get_name $clock]
  utl::info FLW 962 "eor_abstract.tcl: $corner insertion delay of $name [format %.1f [mean_clock_arrival $name]] ps"
}

# VIEWS
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {[info exists ::env(EOR_WRITE_LEF)] && $::env(EOR_WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
