# ============================================================================
# eco.tcl : last repairs on the routed database, with extracted parasitics
# ============================================================================
#
# The tree and global route stages repair against estimates. After detailed
# routing the extraction reads some nets worse: on run r11, 146 pins over
# the 320 ps slew limit that global route had left at most 317 ps, and
# setup misses on a few high fan-out startpoints. This stage reads the
# routed database of the base flow and extracts it as the sign-off command
# does. On that extraction it edits the clock at the leaves (eco_skew.tcl),
# reads the constraints again on the edited tree, repairs slew and
# capacitance, swaps the cells of short setup paths for faster twins
# (eco_swap.tcl), repairs setup and hold, places only what the edits and
# the repair added or resized, and removes the wires for
# eco_route.tcl to route again from the guides. The result is the routed
# database of the eco flow variant, which the flow's finishing stage then
# takes as its own.
#
# Parasitics of the repair. On run r12 this stage read the changed nets
# with no wire at all, because the resizer had no estimate to fall back on:
# its own timer read +4.8 ps after repair where sign-off read -54.7 ps
# after routing, on a path whose cells it had not changed. Each net that an
# edit or the repair changes is now estimated from its placement, and every
# other net keeps its extracted parasitics.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MARAPI_ECO_INPUT).odb $::env(MARAPI_ECO_INPUT).sdc
set_propagated_clock [all_clocks]
# The stage scripts of the flow bar these cells themselves; so must this one.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
source [file join [file dirname [file normalize [info script]]] margins.tcl]

set block [ord::get_db_block]

# ---------------------------------------------------------------- extraction
# Via resistances in ohms, as the platform's parasitics file gives them
# (kilo-ohms there) and as the sign-off extraction sets them on the cut
# layers before it extracts.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
proc marapi_eco_extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(RESULTS_DIR) $name.spef]
    write_spef $spef
    read_spef $spef
}

proc marapi_eco_figures {title} {
    set slew 0
    set cap 0
    sta::with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    foreach line [split $text "\n"] {
        if {[regexp {\(VIOLATED\)} $line]} { incr slew }
    }
    # The timer's own unit is the second.
    puts [format "eco %s: setup %.1f ps (%.1f ps total), hold %.1f ps, %d slew and capacitance pins over their limits" \
        $title [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}] $slew]
    foreach {delay kind} {max setup min hold} {
        foreach path [lrange [find_timing_paths -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] 0 2] {
            puts [format "eco %s:   %s %.1f ps at %s from %s" $title $kind [get_property $path slack] \
                [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
        }
    }
}

# ---------------------------------------------------------------- before
# Each net is known by the pins it joins, and each instance by its master
# and location, so that the nets to route again can be found afterwards.
proc marapi_eco_net_key {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

proc marapi_eco_signal {net} {
    return [expr {[$net getSigType] ni {POWER GROUND}}]
}

set nets_before [dict create]
foreach net [$block getNets] {
    if {[marapi_eco_signal $net]} { dict set nets_before [$net getName] [marapi_eco_net_key $net] }
}
set insts_before [dict create]
foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

marapi_eco_extract 6_eco_before
marapi_eco_figures "before repair"

# ---------------------------------------------------------------- clock edits
# The incremental global route starts from the routed block before any
# edit, so that it follows every net that the edits and the repair change,
# and the guides it writes at the end follow the wires of every net that
# this stage leaves alone: routing again from them reproduces those wires.
# A fresh global route of the whole block, tried on run r12's database,
# changed the wires of untouched nets enough to move some paths by 50 ps;
# started after the clock edits, the incremental route left the edited
# nets without guides and the router without a route for them (run r13).
remove_fillers
global_route -start_incremental

source [file join [file dirname [file normalize [info script]]] eco_skew.tcl]

# ---------------------------------------------------------------- leaf buffers
# A leaf buffer far from its registers drives a long wire whose delay sets
# the clock pin slew at every corner alike. On run r20 two leaf buffers of
# the tap queue's gated clocks stood 34 um from the centre of their 12
# registers, and their farthest clock pins read 64.8 ps at TT against the
# 60 ps limit (66.4 ps at SS, 65.4 ps at FF). A clock buffer that drives
# only flip-flop clock pins, and stands more than MARAPI_ECO_LEAF_OFFSET um
# from their centre, moves there; legalisation below puts it on the
# nearest free site, and its nets are routed again.
set relocated {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$output in {"" NULL} || [$output getSigType] ne "CLOCK"} continue

    set count 0
    set sum_x 0
    set sum_y 0
    set leaf 1
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" \
            || ![string match {*DF*} [[$load getMaster] getName]]} {
            set leaf 0
            break
        }
        lassign [$load getLocation] x y
        incr count
        incr sum_x $x
        incr sum_y $y
    }
    if {!$leaf || $count == 0} continue

    lassign [$inst getLocation] x y
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set offset [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double([$block getDbUnitsPerMicron])}]
    if {$offset <= $::env(MARAPI_ECO_LEAF_OFFSET)} continue
    puts [format "eco: leaf buffer %s moved %.1f um to the centre of its %d registers" [$inst getName] $offset $count]
    $inst setLocation $centre_x $centre_y
    lappend relocated $inst
}
puts "eco: [llength $relocated] leaf buffers moved"

# Nets whose pins the clock edits changed, and the nets of the moved leaf
# buffers, lose their wires, so that a second extraction leaves them out.
set edited {}
foreach net [$block getNets] {
    if {![marapi_eco_signal $net]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [marapi_eco_net_key $net]} {
        lappend edited $net
    }
}
foreach inst $relocated {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [marapi_eco_signal $net] && $net ni $edited} { lappend edited $net }
    }
}
foreach net $edited {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $edited] nets changed by the clock edits, estimated from their placement"
marapi_eco_extract 6_eco_edited

# ---------------------------------------------------------------- repair
# The resizer estimates the nets that it changes from their placement; the
# second extraction replaces the estimate of every net that the clock edits
# left as it was.
estimate_parasitics -placement
read_spef [file join $::env(RESULTS_DIR) 6_eco_edited.spef]
marapi_eco_figures "after the clock edits"

# Port budgets. The SDC counts them from the mean clock arrival at the
# registers, which the clock edits move; the base flow's constraints hold
# the budgets of the tree stage. On run r13 the stage repaired hold on
# those, and sign-off, on the edited tree, read -0.3 ps of hold on the
# port path tx_tdata[11] to the history writer. The SDC is read again here,
# on the edited tree, before every repair.
#
# It is read into an empty constraint set. The base flow's constraints give
# each port budget a reference register, and the edited tree gives another,
# so reading the SDC over them replaces every input delay. OpenSTA deletes
# a replaced input delay but keeps it in its index by reference pin, which
# the arrival search reads later: on run r15 this stage stopped once with
# signal 11 in enqueueRefPinInputDelays, minutes after this read, and ran
# through four other times on the same database. Clearing the timer empties
# that index. It drops the parasitics too, so they are estimated and read
# again first, as above, and the SDC measures the arrivals on the same ones.
sta::clear_sta
estimate_parasitics -placement
read_spef [file join $::env(RESULTS_DIR) 6_eco_edited.spef]
set ::clock_tree_built 1
read_sdc $::env(MARAPI_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
marapi_eco_figures "port budgets on the edited tree"

repair_design_helper
# Faster twins on every path short of the target (eco_swap.tcl), then the
# sizing repair on what is left.
source [file join [file dirname [file normalize [info script]]] eco_swap.tcl]
marapi_swap_paths $::env(MARAPI_ECO_SWAP_TARGET) 4
# Setup repair by sizing and threshold voltage only. With buffering, on
# run r12's database, the repair took the worst slack from -19.2 to
# -39.0 ps on the stage's own timing: each net it buffered went over from
# its extraction to an estimate. A cell swap keeps its gain once the block
# is routed again.
#
# The stage's setup margin is its own. On the trial of this pass on run
# r13's base database, the swaps left every endpoint but the U2 adder's
# two above +11.8 ps on the stage's timing, under the flow's margin of
# MARAPI_SETUP_MARGIN, so that the sizing repair saw only those two; and
# the hold repair, bound by the same margin, took the U2 adder's worst
# path from +0.6 to -5.2 ps. With the stage's own margin the sizing repair
# works on every endpoint below it, the hold repair is bound by it too,
# and a last sizing round follows the hold repair: on the same trial the
# stage then ended at +0.4 ps (the U2 adder) with hold at its margin.
set ::env(SETUP_SLACK_MARGIN) $::env(MARAPI_ECO_SETUP_MARGIN)
puts "eco repair margins: setup $::env(SETUP_SLACK_MARGIN) ps, hold $::env(HOLD_SLACK_MARGIN) ps"
repair_timing_helper -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing_helper -hold
repair_timing_helper -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal

# ---------------------------------------------------------------- output port drivers
# After the last repair, so that no sizing undoes it. A buffer at an output
# whose tables start above the port load becomes the strongest buffer of
# its threshold voltage whose tables start at or below it. The hold
# touch-up swaps threshold voltage only, which keeps the tables' loads.
source [file join [file dirname [file normalize [info script]]] port_drivers.tcl]

set resized 0
foreach entry [marapi_port_drivers_over] {
    lassign $entry port name first load
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set cell [lindex [get_lib_cells */$master] 0]
    if {![get_property $cell is_buffer] || ![regexp {_ASAP7_75t_(\w+)$} $master -> vt]} {
        error "eco: $port is driven by $name ($master), whose tables start above the port load, and is no buffer"
    }

    set best ""
    foreach candidate [get_lib_cells */BUF*_ASAP7_75t_$vt] {
        set candidate_name [$candidate name]
        if {![get_property $candidate is_buffer] || [marapi_first_load $candidate] > $load} continue
        set barred 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $candidate_name]} { set barred 1 }
        }
        if {$barred} continue
        set output [get_lib_pins -of_objects $candidate -filter "direction == output"]
        set resistance [get_property $output drive_resistance]
        if {$best eq "" || $resistance < $best_resistance} {
            set best $candidate
            set best_resistance $resistance
        }
    }
    if {$best eq ""} {
        error "eco: no buffer of $vt for $port has tables that start at or below [expr {$load * 1e15}] fF"
    }

    set slack_before [get_property [get_ports $port] slack_max]
    replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] [$best name]
    puts [format "eco: %s driven by %s %s (tables from %.2f fF) now %s (%.2f fF), setup at the port %.1f to %.1f ps" \
        $port $name $master [expr {$first * 1e15}] [$best name] [expr {[marapi_first_load $best] * 1e15}] \
        $slack_before [get_property [get_ports $port] slack_max]]
    incr resized
}
puts "eco: $resized output port drivers resized to the port load"
marapi_eco_figures "after repair"

# Only new, resized and moved cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name]} continue
    if {[dict get $insts_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ---------------------------------------------------------------- nets to route again
set changed_insts 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq $now} continue
    incr changed_insts
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [marapi_eco_signal $net]} { dict set touched [$net getName] 1 }
    }
}
foreach net [$block getNets] {
    if {![marapi_eco_signal $net]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [marapi_eco_net_key $net]} {
        dict set touched $name 1
    }
}
# Only the changed nets' wires were removed at first. On run r12 the
# detailed router then broke off on nets that the repair had not touched
# (checkConnectivity break on cfg_addr[9], then a crash), so every signal
# and clock wire is removed and the router works from the guides.
set changed_nets [llength [dict keys $touched]]
set rerouted 0
foreach net [$block getNets] {
    if {![marapi_eco_signal $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco: $changed_insts instances added, resized or moved; $changed_nets nets changed; $rerouted nets to route again from their guides"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed routing, which needs some 20 GB of its own, runs in a fresh
# session (eco_route.tcl) from the database written here, with the new
# guides. The extraction's resistors and capacitors are dropped from it.
foreach net [$block getNets] { $net destroyParasitics }
write_guides $::env(RESULTS_DIR)/5_4_eco.guide
# Every net that joins two or more pins needs a guide, or the router leaves
# it unrouted after an hour's work.
set guided [dict create]
set file [open $::env(RESULTS_DIR)/5_4_eco.guide]
set previous ""
while {[gets $file line] >= 0} {
    if {$line eq "(" && $previous ne ""} { dict set guided $previous 1 }
    set previous $line
}
close $file
set unguided {}
foreach net [$block getNets] {
    if {![marapi_eco_signal $net]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![dict exists $guided [$net getName]]} { lappend unguided [$net getName] }
}
if {[llength $unguided]} {
    error "eco: [llength $unguided] nets have no guide, first [lrange $unguided 0 4]"
}
puts "eco: every net of two or more pins has a guide ([dict size $guided] guides)"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_repair.sdc

