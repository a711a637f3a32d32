# ============================================================================
# eco_swap.tcl : faster twins on the data paths short of a setup target
# ============================================================================
#
# Sourced by eco.tcl after the clock edits and their parasitics, ahead of
# the sizing repair. Every cell on a setup path below MARAPI_ECO_SWAP_TARGET
# at the slow corner, from the launching flip-flop to the last gate before
# the endpoint, is swapped for its SLVT twin where it has one. A twin has
# the cell's footprint and pins, so no cell moves; the nets are routed again
# from their guides with every other net of the stage.
#
# Why. On run r13 the stage's sizing repair, working on the worst endpoint
# first, left the write data of the tap scheduler at -28.3 ps at sign-off
# (an AO221x1 at RVT driving 18.1 fF with a 287 ps slew, behind a launching
# flip-flop at LVT), host_word[8] to ctrl_address[2] at -2.9 ps, and the
# U2 adder of tap 1 at -8.4 ps, whose gates were all SLVT already but whose
# launching flip-flop was LVT. The repair never swaps flip-flops. The same
# swaps made on r13's finished database took its own timing of those paths
# from -28.3 to -8.4 ps (run r13's record, threshold voltage stage).
#
# Hold. A faster cell shortens hold paths too; the stage's hold repair runs
# after this pass.

proc marapi_swap_twin {master} {
    if {![regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} name]} { return "NULL" }
    return [[ord::get_db] findMaster $name]
}

# Cells that stay as they are: clock gates, SRAMs, ties, and anything the
# flow marked dont_touch.
proc marapi_swap_candidate {inst} {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch]} { return 0 }
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} { return 0 }
    if {[regexp {^(ICG|TIE|fakeram|TAPCELL|FILLER|DECAP)} $master]} { return 0 }
    return 1
}

# One pass over the paths below the target (ps): up to three paths to each
# endpoint. Returns the number of cells swapped.
proc marapi_swap_pass {target} {
    set db [ord::get_db]
    set swapped 0
    set paths [find_timing_paths -path_delay max -slack_max $target \
                   -group_path_count 2000 -endpoint_path_count 3]
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set on_data 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            # The points before the startpoint are the launching clock's path.
            if {!$on_data} {
                if {[get_full_name $pin] eq $start} { set on_data 1 } else { continue }
            }
            if {[$pin is_top_level_port]} continue
            if {[get_property $pin direction] ne "output"} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {![marapi_swap_candidate $inst]} continue
            set twin [marapi_swap_twin [$inst getMaster]]
            if {$twin eq "NULL"} continue
            puts "eco_swap: [$inst getName] [[$inst getMaster] getName] -> [$twin getName] (path to [get_full_name [get_property $path endpoint]] at [format %.1f [get_property $path slack]] ps)"
            $inst swapMaster $twin
            incr swapped
        }
    }
    return $swapped
}

proc marapi_swap_paths {target rounds} {
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set n [marapi_swap_pass $target]
        incr total $n
        puts [format "eco_swap: round %d: %d cells to SLVT, worst setup %.1f ps, worst hold %.1f ps" \
                  $round $n [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
        if {$n == 0} break
    }
    puts "eco_swap: $total cells to SLVT in all, on paths below $target ps"
    return $total
}
