source $::env(SCRIPTS_DIR)/load.tcl

# ROUTED DATABASE
# The stage reads the router's database with its fillers and writes 5_route.odb, which the
# flow's finish stage takes from there. Run again, it starts from the same database.
load_design 5_3_fillcell.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(EOR_FLOW_SDC)
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
# Repair reads the routed wires as sign-off does. Extraction fills one corner only, so its
# SPEF is read back for both. Nets that the repair adds or changes have no wires yet and are
# timed without them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# REPAIR
# Sign-off found the last misses on routed wires that the estimates of the route stage did
# not see: hold on a few scan paths at the fast corner and slew on a long net at the slow one.
# Fillers come out so that buffers find room, and go back in after.
remove_fillers
global_route
global_route -start_incremental
repair_design -slew_margin 20
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental

# INCREMENTAL ROUTING
# Only the nets that the repair touched have new guides, and the router keeps every other wire.
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
