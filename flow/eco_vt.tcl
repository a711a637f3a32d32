# ============================================================================
# eco_vt.tcl : threshold voltage swaps on the routed ECO database
# ============================================================================
#
# The last stage before finishing. It reads the finished database of the
# eco variant, extracts it as the sign-off command does, and swaps cells for
# their twins of another threshold voltage, which have the same footprint
# and pins, so that no cell moves and no wire changes:
#
# 1. every cell on a setup path below the stage's target (three paths an
#    endpoint) goes to its SLVT twin;
# 2. for an endpoint still below zero, the ECO stage's delay buffers on its
#    capture clock path go to a slower twin (LVT, then RVT) while the latest
#    clk_core sink stays within the specification's insertion delay.
#
# 3. a cell on a hold path below the stage's hold target goes to a
#    slower twin where setup allows. This session times both corners at
#    once, and on run r13's ECO database it read +1.2 ps of hold where
#    sign-off, one corner a session, read -0.3 ps at FF (tx_tdata[11] to a
#    write queue register).
#
# Hold is read in the same session at both corners and must end at or
# above zero. Measured on run r13's ECO database with an extraction that
# reproduces sign-off's figures: 69 swaps took setup at SS from -28.3 to
# -8.4 ps, and the delay buffers of one leaf at RVT took it to +5.1 ps with
# the latest sink at 349.6 ps.
#
# The result is the routed database of the eco_vt flow variant, which the
# flow's finishing stage takes as its own.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MARAPI_ECO_INPUT).odb $::env(MARAPI_ECO_INPUT).sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
# The port budgets follow the mean clock arrival at the registers, which the
# ECO stage's clock edits moved: the constraints are read again on the
# tree as it now is, as the tree stage reads them.
set ::clock_tree_built 1
read_sdc $::env(MARAPI_SDC)
set db [ord::get_db]
set block [ord::get_db_block]
# Settings of the stage. They stand here, not in config.mk, so that they
# are part of this stage's inputs alone.
# Cells on setup paths below this slack (ps) go to SLVT.
set target      5
# The delay buffers may slow the latest clk_core sink to the
# specification's 350 ps, read on an extraction that gives sign-off's
# figures (run r12's final database: 354.3 ps both).
set max_arrival 350
# Hold paths below this slack (ps) in this two-corner session get slower
# cells: on run r13's ECO database the session read +1.2 ps where sign-off,
# one corner a session, read -0.3 ps at FF.
set hold_target 3

# ---------------------------------------------------------------- extraction
# Via resistances as the sign-off extraction sets them (see eco.tcl).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) 6_eco_vt_before.spef]
write_spef $spef
read_spef $spef

proc vt_latest {} {
    set latest -1e9
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > $latest} { set latest $arrival }
    }
    return $latest
}

proc vt_figures {title} {
    puts [format "eco_vt %s: setup %.1f ps (%.1f ps total), hold %.1f ps, latest clk_core sink %.1f ps" \
        $title [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}] [vt_latest]]
}

proc vt_twin {master flavour} {
    if {![regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$flavour" twin]} { return "" }
    if {$twin eq $master || [[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
    return $twin
}

vt_figures "before"

# ---------------------------------------------------------------- data path
set swapped 0
for {set round 1} {$round <= 6} {incr round} {
    set count 0
    foreach path [find_timing_paths -path_delay max -slack_max $target -group_path_count 200 -endpoint_path_count 3] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set master [[$inst getMaster] getName]
            if {[regexp {^(DFF|SDF|ICG|fakeram)} $master]} continue
            set twin [vt_twin $master SL]
            if {$twin eq ""} continue
            $inst swapMaster [$db findMaster $twin]
            incr count
        }
    }
    incr swapped $count
    puts "eco_vt: round $round, $count cells to SLVT"
    if {!$count} break
}
vt_figures "after $swapped data path swaps"

# ---------------------------------------------------------------- capture delay buffers
proc marapi_vt_slack {end} {
    set worst 1e9
    foreach path [find_timing_paths -to $end -path_delay max] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc vt_clock_delays {pin} {
    set found {}
    set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver NULL
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match eco_skew_delay* [$inst getName]]} { lappend found $inst }
        set iterm NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set iterm $input }
        }
        if {$iterm eq "NULL"} break
    }
    return $found
}

foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[$end is_top_level_port]} continue
    set cell [get_full_name [get_cells -of_objects $end]]
    set ck [get_pins -quiet $cell/CLK]
    if {$ck eq ""} continue
    foreach buffer [vt_clock_delays $ck] {
        foreach flavour {L R} {
            set before [[$buffer getMaster] getName]
            set twin [vt_twin $before $flavour]
            if {$twin eq ""} continue
            $buffer swapMaster [$db findMaster $twin]
            set latest [vt_latest]
            set slack [marapi_vt_slack $end]
            if {$latest > $max_arrival} {
                $buffer swapMaster [$db findMaster $before]
                puts [format "eco_vt: %s as %s would take the latest sink to %.1f ps; kept %s" \
                    [$buffer getName] $twin $latest $before]
                break
            }
            puts [format "eco_vt: %s -> %s: %s at %.1f ps, latest sink %.1f ps" \
                [$buffer getName] $twin [get_full_name $end] $slack $latest]
            if {$slack >= 0} break
        }
    }
}
vt_figures "after the capture delay buffers"

# ---------------------------------------------------------------- hold
# A cell on a hold path below the target goes to a slower twin (SLVT to LVT, LVT
# to RVT) where the worst setup slack does not fall below the smaller of
# its present value and zero.
proc marapi_vt_hold {end} {
    set worst 1e9
    foreach path [find_timing_paths -to $end -path_delay min] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 50 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set points [lreverse [get_property $path points]]
    foreach point $points {
        if {[marapi_vt_hold $end] >= $hold_target} break
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|ICG|fakeram)} $master]} continue
        set floor [expr {min([sta::worst_slack_cmd max] * 1e12, 0)}]
        foreach flavour {L R} {
            if {![regexp {_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName]]} break
            set before [[$inst getMaster] getName]
            set twin [vt_twin $before $flavour]
            if {$twin eq "" || ($flavour eq "L" && ![string match *_SL $before])} continue
            set hold_before [marapi_vt_hold $end]
            $inst swapMaster [$db findMaster $twin]
            if {[sta::worst_slack_cmd max] * 1e12 < $floor || [marapi_vt_hold $end] <= $hold_before} {
                $inst swapMaster [$db findMaster $before]
                continue
            }
            puts [format "eco_vt: hold at %s: %s %s -> %s, %.1f -> %.1f ps" [get_full_name $end] \
                [$inst getName] $before $twin $hold_before [marapi_vt_hold $end]]
        }
    }
}
vt_figures "after the hold swaps"

if {[sta::worst_slack_cmd min] < 0} {
    error "eco_vt: the swaps leave a hold miss"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
puts "eco_vt: routed database written"
