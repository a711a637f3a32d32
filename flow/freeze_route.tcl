# ============================================================================
# freeze_route.tcl : detailed routing of the freeze edit
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_1_freeze_edit.odb 7_1_freeze_edit.sdc
read_guides $::env(RESULTS_DIR)/7_1_freeze.guide
if {![grt::have_routes]} {
    error "freeze: the edited database has no global routes"
}
set block [ord::get_db_block]

# Every signal wire is removed and the whole block is routed again from the
# guides, which is the last resort of the plan. Routing only the edit's 76
# nets was tried first on this database (run r17, section 3). The router
# stopped with DRT-1231 on pins of flip-flops that the edit does not touch
# (u_tap_scheduler/gen_entry[0].data[33] SI, then u_hist_reader
# gen_entry[0].data[152] SE and u_tap_updater/shift_line[0] D), each time
# after the wires of the stopped pins' nets were removed, and its
# violations grew from 1,590 to 3,735 over three attempts.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr rerouted }
}
puts "freeze route: $rerouted more signal wires removed, every net routed from its guide"

set route_args [list -output_drc $::env(REPORTS_DIR)/7_2_freeze_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route {*}$route_args
if {![design_is_routed]} {
    error "freeze: nets left unrouted"
}

if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/7_2_freeze_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/7_2_freeze_route.sdc
puts "freeze route: routed database written"
