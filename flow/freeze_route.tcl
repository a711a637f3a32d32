# ============================================================================
# freeze_route.tcl : detailed routing of the freeze edit's nets
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_1_freeze_edit.odb 7_1_freeze_edit.sdc
read_guides $::env(RESULTS_DIR)/7_1_freeze.guide
if {![grt::have_routes]} {
    error "freeze: the edited database has no global routes"
}
set block [ord::get_db_block]

set route_args [list -output_drc $::env(REPORTS_DIR)/7_2_freeze_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# Only the edit's nets lack wires. The router can stop on a pin of an
# untouched net that it finds no access point for (DRT-1231), as it did on
# run r12: the wires of every net on that pin's instance are removed too,
# and the route is run again. Rerouting the whole block from its guides is
# the last resort.
set attempt 0
while {[catch {detailed_route {*}$route_args} message]} {
    incr attempt
    puts "freeze route: attempt $attempt stopped: $message"
    if {$attempt > 3 || ![regexp {DRT-1231} $message]} {
        error "freeze: detailed routing failed: $message"
    }
    # The router names the pin in its log only, not in the error.
    set file [open $::env(LOG_DIR)/7_2_freeze_route.log]
    set log [read $file]
    close $file
    set cleared 0
    foreach {match name} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log] {
        set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        if {$inst eq "NULL"} continue
        puts "freeze route: clearing the nets of [$inst getName]"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr cleared }
        }
    }
    if {!$cleared} {
        puts "freeze route: no net found in the message, every signal wire is removed"
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr cleared }
        }
    }
    puts "freeze route: $cleared wires removed before attempt [expr {$attempt + 1}]"
}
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
puts "freeze route: routed database written after [expr {$attempt + 1}] attempts"
