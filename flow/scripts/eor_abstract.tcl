source $::env(SCRIPTS_DIR)/load.tcl

# One corner a session: with several loaded, every view gets the slow corner's
# clock-to-output, which hides hold at the top.
set view_corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 961 "eor_abstract.tcl: set CORNERS to one corner, not $::env(CORNERS)"
}

# SOURCE AND DESTINATION
# The routed slice gives 6_final with its SPEF. EOR_ABSTRACT_STAGE names an earlier database
# instead (3_place in CI), and EOR_ABSTRACT_DIR a folder for the views, so that views of a
# placed slice never land beside those of the routed one.
set stage 6_final
if {[info exists ::env(EOR_ABSTRACT_STAGE)] && $::env(EOR_ABSTRACT_STAGE) ne ""} {
  set stage $::env(EOR_ABSTRACT_STAGE)
}
set routed [expr {$stage eq "6_final"}]
set views $::env(RESULTS_DIR)
if {[info exists ::env(EOR_ABSTRACT_DIR)] && $::env(EOR_ABSTRACT_DIR) ne ""} {
  set views $::env(EOR_ABSTRACT_DIR)
}
file mkdir $views

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
if {$routed} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  utl::warn FLW 963 "eor_abstract.tcl: PRE-ROUTE ESTIMATE, $view_corner views of $stage.odb with\
    placement parasitics and an ideal clock, written to $views"
}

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

# A placed slice has no tree yet, and a clock propagated down its bare net would give every
# register a latency of nothing real. Its clock stays ideal, so its insertion delay reads 0.
set ::clock_tree_built $routed
read_sdc $::env(EOR_FLOW_SDC)
rename set_driving_cell {}
rename eor_set_driving_cell set_driving_cell
if {$routed} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# INSERTION DELAY
# The mean arrival at the registers, as the port budgets count it. The top
# drives this slice's clock pin early by it.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set insertion($name) [mean_clock_arrival $name]
  utl::info FLW 962 "eor_abstract.tcl: $view_corner insertion delay of $name [format %.1f $insertion($name)] ps"
}

# VIEWS
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner $views/$::env(DESIGN_NAME)_$view_corner.lib

# The top's flow times the slice at the slow corner on a copy that uses the slice's whole
# budget, so that the top keeps to its own share. Sign-off reads the real views.
if {$view_corner eq "slow"} {
  set budget_script [file join [file dirname [info script]] eor_budget_view.py]
  utl::info FLW 908 [exec python3 $budget_script $views/$::env(DESIGN_NAME)_slow.lib \
    $views/$::env(DESIGN_NAME)_slow_budget.lib --insertion $insertion(core_clk)]
}
if {[info exists ::env(EOR_WRITE_LEF)] && $::env(EOR_WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
