# ============================================================================
# eco_skew.tcl : clock edits of the ECO stage, on the extracted routed block
# ============================================================================
#
# Sourced by eco.tcl once the sign-off style extraction is read, before the
# repairs. Two kinds of edit, each bounded by the clock targets of the
# specification (insertion delay at most 350 ps, skew at most 80 ps) less
# the project's margins:
#
# 1. Late sinks. A clk_core sink whose insertion delay at the slow corner
#    lies above MARAPI_ECO_MAX_ARRIVAL gets the slowest delay buffer of its
#    clock path (the tree stage's MARAPI_CTS_DELAY_BUFFER) swapped for a
#    stronger one. On run r12 two write-back queue registers reached 351.4
#    and 354.3 ps behind one such buffer, which drove a 10.8 fF wire with a
#    63 ps slew; every other sink arrived by 333 ps.
#
# 2. Useful skew at the leaves. For each register-to-register setup path
#    of clk_core below MARAPI_ECO_SKEW_TARGET, the capturing registers of a
#    leaf net get a chain of delay buffers, as far as their own outgoing
#    slack and the insertion bound allow; a launching register whose paths
#    still fall short moves from its leaf net to the net that feeds the
#    leaf buffer, as far as its incoming slack and the skew bound allow.
#    A register stays behind its clock gate: it never moves past one.
#
# Every edit is printed with the figures it was decided on. The stage's
# later timing repair and hold repair run on the edited netlist.

set marapi_skew_target   $::env(MARAPI_ECO_SKEW_TARGET)
set marapi_skew_arrival  $::env(MARAPI_ECO_MAX_ARRIVAL)
set marapi_skew_spread   $::env(MARAPI_ECO_MAX_SKEW)
set marapi_skew_step     $::env(MARAPI_ECO_DELAY_STEP)
set marapi_delay_cell    $::env(MARAPI_CTS_DELAY_BUFFER)
set marapi_strong_cell   $::env(MARAPI_ECO_STRONG_DELAY_BUFFER)

proc marapi_skew_worst {paths} {
    set worst 1e9
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < $worst} { set worst $slack }
    }
    return $worst
}

# Late arrival (ps, slow corner, derated) of the rising clk_core edge at a pin.
proc marapi_skew_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        utl::error FLW 9301 "eco_skew: no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

# Register and SRAM clock pins of clk_core, as the clock report counts them.
proc marapi_skew_sinks {} {
    return [all_registers -clock clk_core -clock_pins]
}

proc marapi_skew_span {} {
    set low 1e9
    set high -1e9
    foreach pin [marapi_skew_sinks] {
        set arrival [marapi_skew_arrival $pin]
        if {$arrival < $low} { set low $arrival }
        if {$arrival > $high} { set high $arrival }
    }
    return [list $low $high]
}

proc marapi_skew_db_iterm {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    return [$inst findITerm [get_property $pin lib_pin_name]]
}

# The output iterm that drives the net of an iterm.
proc marapi_skew_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return NULL }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return $other }
    }
    return NULL
}

proc marapi_skew_is_buffer {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 0 }
    return [string match {BUF*} [$master getName]]
}

# A path launched and captured by clk_core.
proc marapi_skew_core_path {path} {
    foreach side {startpoint_clock endpoint_clock} {
        if {[catch {get_full_name [get_property $path $side]} clock] || $clock ne "clk_core"} { return 0 }
    }
    return 1
}

proc marapi_skew_is_flop {cell} {
    set master [[[sta::sta_to_db_inst [get_cells $cell]] getMaster] getName]
    return [expr {[regexp {^(DFF|SDF)} $master] && [get_pins -quiet $cell/CLK] ne ""}]
}

proc marapi_skew_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# ---------------------------------------------------------------- late sinks
proc marapi_skew_late_sinks {} {
    global marapi_skew_arrival marapi_delay_cell marapi_strong_cell
    set strong [[ord::get_db] findMaster $marapi_strong_cell]
    if {$strong eq "NULL"} { utl::error FLW 9302 "eco_skew: no master $marapi_strong_cell" }
    for {set round 1} {$round <= 4} {incr round} {
        set late {}
        foreach pin [marapi_skew_sinks] {
            set arrival [marapi_skew_arrival $pin]
            if {$arrival > $marapi_skew_arrival} { lappend late [list $pin $arrival] }
        }
        puts "eco_skew: late sinks, round $round: [llength $late] above $marapi_skew_arrival ps"
        if {![llength $late]} { return }
        set swapped 0
        foreach entry $late {
            lassign $entry pin arrival
            # Walk up the clock path and take the delay buffer with the
            # largest stage delay.
            set iterm [marapi_skew_db_iterm $pin]
            set best NULL
            set best_delay 0
            for {set depth 0} {$depth < 40} {incr depth} {
                set driver [marapi_skew_driver $iterm]
                if {$driver eq "NULL"} break
                set inst [$driver getInst]
                set input NULL
                foreach candidate [$inst getITerms] {
                    if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} { set input $candidate }
                }
                if {$input eq "NULL"} break
                set stage [expr {[marapi_skew_arrival [marapi_skew_pin $driver]] - [marapi_skew_arrival [marapi_skew_pin $input]]}]
                if {[[$inst getMaster] getName] eq $marapi_delay_cell && $stage > $best_delay} {
                    set best $inst
                    set best_delay $stage
                }
                set iterm $input
            }
            if {$best eq "NULL"} {
                puts "eco_skew: [get_full_name $pin] at [format %.1f $arrival] ps has no delay buffer on its path"
                continue
            }
            puts [format "eco_skew: %s at %.1f ps: %s (%.1f ps a stage) becomes %s" \
                [get_full_name $pin] $arrival [$best getName] $best_delay $marapi_strong_cell]
            $best swapMaster $strong
            incr swapped
        }
        if {!$swapped} {
            utl::warn FLW 9303 "eco_skew: late sinks remain with no delay buffer to strengthen"
            return
        }
    }
}

# ---------------------------------------------------------------- launch moves
# A register moved up the tree joins a net whose extracted parasitics do
# not yet include its wire, so the timer cannot judge its clock pin slew.
# On run r24 the launch move of u_tap_scheduler/pend_zero[0] onto
# clknet_3_4_0_clk_core_regs, an upper net that then spanned 147.7 um,
# gave 65.8 ps of clock pin slew at TT against 60. A move is allowed only
# where the register stands within MARAPI_ECO_LEAF_OFFSET um of the net's
# driver (the bound that the leaf buffers keep to their registers) and the
# net with the register spans at most MARAPI_CTS_LEAF_SPAN um (the tree
# stage's bound for leaf nets). Returns "" or the reason for refusing.
proc marapi_skew_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc marapi_skew_reach {net iterm} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [marapi_skew_point $iterm] px py
    set xs [list $px]
    set ys [list $py]
    set driver ""
    foreach other [$net getITerms] {
        lassign [marapi_skew_point $other] x y
        lappend xs $x
        lappend ys $y
        if {[$other isOutputSignal]} { set driver [list $x $y] }
    }
    if {[llength [$net getBTerms]] || $driver eq ""} { return "the net is not driven by a cell" }
    lassign $driver dx dy
    set offset [expr {double(abs($dx - $px) + abs($dy - $py)) / $unit}]
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $unit}]
    if {$offset > $::env(MARAPI_ECO_LEAF_OFFSET) || $span > $::env(MARAPI_CTS_LEAF_SPAN)} {
        return [format "the register would stand %.1f um from the driver, the net span %.1f um" $offset $span]
    }
    return ""
}

# ---------------------------------------------------------------- useful skew
proc marapi_skew_useful {} {
    global marapi_skew_target marapi_skew_arrival marapi_skew_spread marapi_skew_step marapi_delay_cell
    set paths [find_timing_paths -path_delay max -slack_max $marapi_skew_target \
                   -group_path_count 1000 -endpoint_path_count 1]
    # Capturing registers by leaf net, and launching registers, with the
    # largest shortfall of each.
    set capture [dict create]
    set launch  [dict create]
    set skipped 0
    foreach path $paths {
        set end   [get_property $path endpoint]
        set start [get_property $path startpoint]
        set slack [get_property $path slack]
        if {![marapi_skew_core_path $path] || [$end is_top_level_port] || [$start is_top_level_port]} {
            incr skipped
            continue
        }
        set need [expr {$marapi_skew_target - $slack}]
        set end_cell [get_full_name [get_cells -of_objects $end]]
        set start_cell [get_full_name [get_cells -of_objects $start]]
        # Flip-flops only: a clock gate's or an SRAM's clock is left alone.
        if {![marapi_skew_is_flop $end_cell] || ![marapi_skew_is_flop $start_cell]} {
            incr skipped
            continue
        }
        if {![dict exists $capture $end_cell] || [dict get $capture $end_cell] < $need} {
            dict set capture $end_cell $need
        }
        if {![dict exists $launch $start_cell] || [dict get $launch $start_cell] < $need} {
            dict set launch $start_cell $need
        }
    }
    puts "eco_skew: [llength $paths] endpoints below $marapi_skew_target ps; $skipped of them not between clk_core flip-flops"
    if {![dict size $capture]} { return }

    lassign [marapi_skew_span] low high
    # The lowest arrival that the skew bound allows, counted from the
    # latest sink once the capture delays are in.
    set floor [expr {$marapi_skew_arrival - $marapi_skew_spread}]
    puts [format "eco_skew: sinks arrive from %.1f to %.1f ps; edits keep them within %.1f to %.1f ps" \
        $low $high $floor $marapi_skew_arrival]

    # ------------------------------------------------------------ capture
    set groups [dict create]
    dict for {cell need} $capture {
        set pin [get_pins $cell/CLK]
        set net [[marapi_skew_db_iterm $pin] getNet]
        dict lappend groups [$net getName] $cell
    }
    set block [ord::get_db_block]
    set serial 0
    dict for {net_name cells} $groups {
        set want 0
        set room 1e9
        set xs 0
        set ys 0
        foreach cell $cells {
            set want [expr {max($want, [dict get $capture $cell])}]
            set ck [get_pins $cell/CLK]
            set out [marapi_skew_worst [find_timing_paths -from $ck -path_delay max]]
            set room [expr {min($room, $out - $marapi_skew_target, $marapi_skew_arrival - [marapi_skew_arrival $ck])}]
            lassign [[sta::sta_to_db_inst [get_cells $cell]] getLocation] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
        }
        set budget [expr {min($want, $room)}]
        if {$budget < $marapi_skew_step} {
            puts [format "eco_skew: capture %s (%d registers): short by %.1f ps, room %.1f ps: no delay" \
                $net_name [llength $cells] $want $room]
            continue
        }
        set location [list [expr {$xs / [llength $cells] / 1000.0}] [expr {$ys / [llength $cells] / 1000.0}]]
        set loads [lmap cell $cells { get_pins $cell/CLK }]
        set latest [lindex $loads 0]
        foreach load $loads {
            if {[marapi_skew_arrival $load] > [marapi_skew_arrival $latest]} { set latest $load }
        }
        set before [marapi_skew_arrival $latest]
        # The step is a routed delay buffer's delay, so the count is set
        # before any is inserted: the timer sees the new nets with no wire.
        set count [expr {int(floor($budget / $marapi_skew_step))}]
        for {set i 0} {$i < $count} {incr i} {
            incr serial
            insert_buffer -buffer_cell $marapi_delay_cell -load_pins $loads -location $location \
                -buffer_name eco_skew_delay_$serial -net_name eco_skew_net_$serial
        }
        puts [format "eco_skew: capture %s (%d registers): short by %.1f ps, room %.1f ps: %d x %s, latest %.1f -> %.1f ps" \
            $net_name [llength $cells] $want $room $count $marapi_delay_cell $before [marapi_skew_arrival $latest]]
    }

    # ------------------------------------------------------------ launch
    # The launching registers of the paths still short once the capture
    # delays are in, in rounds, since a path behind the one moved can be
    # the next shortest.
    set tried [dict create]
    for {set round 1} {$round <= 4} {incr round} {
      set launch {}
      foreach path [find_timing_paths -path_delay max -slack_max $marapi_skew_target \
                        -group_path_count 1000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
        set start [get_property $path startpoint]
        if {![marapi_skew_core_path $path] || [$start is_top_level_port]} continue
        set cell [get_full_name [get_cells -of_objects $start]]
        if {[dict exists $tried $cell] || $cell in $launch || ![marapi_skew_is_flop $cell]} continue
        lappend launch $cell
      }
      if {![llength $launch]} break
      foreach cell $launch {
        dict set tried $cell 1
        # Shortfall left after the capture delays.
        set ck [get_pins $cell/CLK]
        set left [expr {$marapi_skew_target - [marapi_skew_worst [find_timing_paths -from $ck -path_delay max]]}]
        if {$left <= 0} continue
        set iterm [marapi_skew_db_iterm $ck]
        set d_pin [get_pins -quiet $cell/D]
        set in [expr {$d_pin eq "" ? 1e9 : [marapi_skew_worst [find_timing_paths -to $d_pin -path_delay max]]}]
        set now [marapi_skew_arrival $ck]
        # Climb the buffers above the register, never past a clock gate or
        # the clock port. Each net on the way is tried and kept while the
        # register's incoming slack and the skew bound hold, until the
        # shortfall is covered.
        set home [$iterm getNet]
        set kept $home
        set driver [marapi_skew_driver $iterm]
        set reason "its leaf is not driven by a buffer"
        while {$driver ne "NULL" && [marapi_skew_is_buffer [$driver getInst]]} {
            set input [[$driver getInst] findITerm A]
            set next [$input getNet]
            set reach [marapi_skew_reach $next $iterm]
            if {$reach ne ""} {
                set reason "on [$next getName] $reach"
                break
            }
            $iterm disconnect
            $iterm connect $next
            set arrival [marapi_skew_arrival $ck]
            set in_now [expr {$d_pin eq "" ? 1e9 : [marapi_skew_worst [find_timing_paths -to $d_pin -path_delay max]]}]
            if {$in_now < $marapi_skew_target || $arrival < $floor} {
                set reason [format "on %s it would arrive at %.1f ps with %.1f ps in" [$next getName] $arrival $in_now]
                $iterm disconnect
                $iterm connect $kept
                break
            }
            set kept $next
            if {$now - $arrival >= $left} break
            set driver [marapi_skew_driver $input]
        }
        if {$kept eq $home} {
            puts [format "eco_skew: launch %s short by %.1f ps: not moved (%s)" $cell $left $reason]
            continue
        }
        puts [format "eco_skew: launch %s short by %.1f ps, %.1f ps in: moved from %s to %s, %.1f -> %.1f ps" \
            $cell $left $in [$home getName] [$kept getName] $now [marapi_skew_arrival $ck]]
      }
    }
}

marapi_skew_late_sinks
marapi_skew_useful
lassign [marapi_skew_span] low high
puts [format "eco_skew: after the clock edits sinks arrive from %.1f to %.1f ps (parasitics of the edited nets not yet estimated)" $low $high]
