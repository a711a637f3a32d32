# ============================================================================
# eco_route.tcl : detailed routing of the nets that the eco repair changed
# ============================================================================
#
# Reads the database that eco.tcl wrote, in a session of its own, routes
# its nets from their guides, places the fillers again and writes the
# routed database that eco_hold.tcl touches up into the eco flow variant's
# own (5_route.odb).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repair.odb 5_4_eco_repair.sdc
# The guides of the repaired database, as global routing left them.
read_guides $::env(RESULTS_DIR)/5_4_eco.guide
if {![grt::have_routes]} {
    error "eco: the repaired database has no global routes"
}
set_propagated_clock [all_clocks]

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route {*}$route_args
if {![design_is_routed]} {
    error "eco: nets left unrouted"
}

if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_5_eco_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_eco_route.sdc
puts "eco: routed database written"
