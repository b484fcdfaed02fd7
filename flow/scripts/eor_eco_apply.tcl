# Applies the swaps that eor_eco.tcl chose to a fresh copy of the router's database.
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]

proc eor_swap {inst_name master_name} {
  # The database keeps the bus brackets of a name escaped, the timer does not.
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 975 "eor_eco_apply.tcl: no $inst_name or no $master_name"
  }
  $inst swapMaster $master
}

source $::env(RESULTS_DIR)/5_4_eco_swaps.tcl
utl::info FLW 976 "eor_eco_apply.tcl: swaps of $::env(RESULTS_DIR)/5_4_eco_swaps.tcl applied"
write_db $::env(RESULTS_DIR)/5_route.odb
