# ============================================================================
# eco_hold.tcl : hold touch-up of the routed ECO database, by slower twins
# ============================================================================
#
# Runs twice after eco_route.tcl, each time in a session of its own with one
# corner loaded, as the sign-off command times the block:
#
#   MARAPI_ECO_HOLD_PHASE=propose  FF libraries. Extracts the routed database
#       (5_5_eco_route.odb) as the sign-off command does, reads the SDC on
#       the tree as built, and, while a hold path is below
#       MARAPI_ECO_HOLD_TARGET, swaps one cell of its data path, the one
#       nearest the endpoint that has one, for its slower twin (SLVT to
#       LVT, LVT to RVT). Writes the extraction and the list of swaps.
#   MARAPI_ECO_HOLD_PHASE=apply    SS libraries. Reads the same extraction,
#       applies the swaps one by one and takes back any that leaves a setup
#       path through the cell below MARAPI_ECO_HOLD_SETUP_GUARD. Writes the
#       final routed database of the eco variant (5_route.odb).
#
# A twin has the cell's footprint and pin shapes, so no cell moves and no
# wire changes: the routed database keeps its routing.
#
# Why. On run r14a the ECO stage ended with hold at its 14 ps margin on its
# own two-corner timing, and sign-off at FF read -0.8 ps on the port path
# tx_tdata[11] to u_hist_writer/entry_data[0][31]: its capture leaf sits
# below a clock net that the clock edits loaded, which the stage had timed
# on a placement estimate, and the port budgets take their reference
# register from one corner at a time at sign-off.

set phase $::env(MARAPI_ECO_HOLD_PHASE)
set target $::env(MARAPI_ECO_HOLD_TARGET)
set guard $::env(MARAPI_ECO_HOLD_SETUP_GUARD)
set results $::env(RESULTS_DIR)
set spef [file join $results 5_5_eco_route.spef]
set swaps_file [file join $results 5_5_eco_hold_swaps.txt]

suppress_message STA 1212
switch -- $phase {
    propose { set libs $::env(FAST_LIB_FILES) }
    apply   { set libs $::env(SLOW_LIB_FILES) }
    default { error "eco_hold: unknown phase '$phase'" }
}
foreach lib $libs { read_liberty $lib }
read_db [file join $results 5_5_eco_route.odb]
set block [ord::get_db_block]

if {$phase eq "propose"} {
    # As eco.tcl extracts, and as the sign-off command sets the cut layers.
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}
read_spef $spef

# The port budgets follow the tree: the SDC measures it once it is built.
set ::clock_tree_built 1
read_sdc $::env(MARAPI_SDC)
set_propagated_clock [all_clocks]

proc marapi_hold_figures {title} {
    puts [format "eco_hold %s: setup %.1f ps, hold %.1f ps" $title \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# SLVT to LVT, LVT to RVT; RVT has no slower twin.
proc marapi_hold_slower {master} {
    set name [$master getName]
    if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin] || [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} twin]} {
        return [[ord::get_db] findMaster $twin]
    }
    return "NULL"
}

proc marapi_hold_candidate {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch]} { return 0 }
    return [expr {![regexp {^(ICG|TIE|DFF|SDF|DHL|DLL|fakeram)} [$master getName]]}]
}

# Output pins of the data path's cells, from the endpoint back to the first
# cell after the startpoint.
proc marapi_hold_cells {path} {
    set start [get_full_name [get_property $path startpoint]]
    set on_data 0
    set insts {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {!$on_data} {
            if {[get_full_name $pin] eq $start} { set on_data 1 }
            continue
        }
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
        lappend insts [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
    return [lreverse $insts]
}

if {$phase eq "propose"} {
    marapi_hold_figures "before"
    set swaps {}
    for {set round 1} {$round <= 8} {incr round} {
        set paths [find_timing_paths -path_delay min -slack_max $target -group_path_count 1000 -endpoint_path_count 1]
        if {![llength $paths]} break
        set done [dict create]
        set n 0
        foreach path $paths {
            set endpoint [get_full_name [get_property $path endpoint]]
            set chosen ""
            foreach inst [marapi_hold_cells $path] {
                if {[dict exists $done [$inst getName]] || ![marapi_hold_candidate $inst]} continue
                set twin [marapi_hold_slower [$inst getMaster]]
                if {$twin eq "NULL"} continue
                set chosen $inst
                break
            }
            if {$chosen eq ""} {
                puts [format "eco_hold: %s at %.1f ps: no cell with a slower twin" $endpoint [get_property $path slack]]
                continue
            }
            set from [[$chosen getMaster] getName]
            set twin [marapi_hold_slower [$chosen getMaster]]
            puts [format "eco_hold: %s at %.1f ps: %s %s -> %s" $endpoint [get_property $path slack] \
                      [$chosen getName] $from [$twin getName]]
            $chosen swapMaster $twin
            dict set done [$chosen getName] 1
            lappend swaps [list [$chosen getName] $from [$twin getName]]
            incr n
        }
        marapi_hold_figures "round $round, $n swaps"
        if {!$n} break
    }
    set file [open $swaps_file w]
    foreach swap $swaps { puts $file $swap }
    close $file
    puts "eco_hold: [llength $swaps] swaps proposed"
    foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 20 -endpoint_path_count 1] {
        puts [format "eco_hold: still below target: %.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
} else {
    marapi_hold_figures "before"
    set file [open $swaps_file]
    set kept 0
    set taken_back 0
    while {[gets $file line] >= 0} {
        if {$line eq ""} continue
        lassign $line name from to
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco_hold: no instance $name" }
        if {[[$inst getMaster] getName] ne $from} { error "eco_hold: $name is [[$inst getMaster] getName], not $from" }
        $inst swapMaster [[ord::get_db] findMaster $to]
        set worst 1e9
        set cell [get_cells [string map {[ \\[ ] \\]} $name]]
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
        }
        if {$worst < $guard} {
            $inst swapMaster [[ord::get_db] findMaster $from]
            puts [format "eco_hold: %s back to %s: setup through it %.1f ps at SS" $name $from $worst]
            incr taken_back
        } else {
            incr kept
        }
    }
    close $file
    puts "eco_hold: $kept swaps kept, $taken_back taken back for setup"
    marapi_hold_figures "after"

    # Output port drivers
    source [file join [file dirname [file normalize [info script]]] port_drivers.tcl]
    set over [marapi_port_drivers_over]
    if {[llength $over]} {
        error "eco_hold: output ports whose driver's tables start above the port load: $over"
    }
    puts "eco_hold: every output port driver's tables start at or below the port load"

    write_db [file join $results 5_route.odb]
    file copy -force [file join $results 5_5_eco_route.sdc] [file join $results 5_route.sdc]
}
