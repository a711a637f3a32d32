# ============================================================================
# freeze_check.tcl : timing of the routed freeze edit
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_2_freeze_route.odb 7_2_freeze_route.sdc
set block [ord::get_db_block]

# ---------------------------------------------------------------- extraction
# Via resistances in ohms, as the sign-off extraction sets them.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) 7_3_freeze_check.spef]
write_spef $spef

# The SDC is read into a cleared timer, on the routed tree, as sign-off
# reads it.
sta::clear_sta
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(MARAPI_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- figures
# The edit's cells carry the prefix freeze_ or are its two flip-flops.
set edit_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *freeze* $name]} { lappend edit_cells $name }
}
puts "freeze check: [llength $edit_cells] cells of the edit"

proc worst {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} { return "" }
    return [lindex $paths 0]
}

proc describe {path} {
    return [format "%.1f ps at %s from %s" [expr {[get_property $path slack]}] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}

set failed 0
foreach name [sta::scenes] {
    foreach {delay kind} {max setup min hold} {
        set path [worst $delay -scenes $name]
        puts "freeze check: $name $kind worst [describe $path]"
        set pins {}
        foreach cell $edit_cells {
            foreach iterm [[$block findInst $cell] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend pins [get_pins [string map {\\ {}} $cell]/[[$iterm getMTerm] getName]]
                }
            }
        }
        set edit [worst $delay -scenes $name -through $pins]
        puts "freeze check: $name $kind through the edit [describe $edit]"
        if {[get_property $edit slack] < 0} { incr failed }
    }
}
report_check_types -max_slew -max_capacitance -violators

if {$failed} {
    error "freeze: $failed corners and checks short through the edit"
}

# The routed database goes on as the router wrote it. Written from this
# session it would lose the wires' patches, which extract_parasitics
# drops: on run r17 that left 18,591 V1 enclosure errors in the GDS.
file copy -force $::env(RESULTS_DIR)/7_2_freeze_route.odb $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/7_2_freeze_route.sdc $::env(RESULTS_DIR)/5_route.sdc
puts "freeze check: routed database copied for finishing"
