# ============================================================================
# clock_tree.tcl : procedures of the clk_core tree, sourced by the tree hooks
# ============================================================================
#
# The stock tree builder puts the SRAM clock pins and the clock gates on a
# macro tree of their own and balances it against the register tree only at
# the root, with chains of delay buffers. On run r07 that left the SRAM clock
# pins 50 ps after the registers and the gated branches spread over 100 ps.
# These procedures, in the order the tree hooks call them:
#   0. clone clock gates whose registers are spread wide (before the tree);
#   1. take the SRAM clock pins off the builder and hang each one on the
#      register tree at leaf level after it;
#   2. give the sinks left on upper tree nets a leaf of their own, and
#      split leaf nets that span too far (the slow clock pins of r07);
#   3. move or delay each clock gate until its registers sit at the median
#      arrival of the free registers;
#   4. do the same for each leaf driver, within its own gated branch.
# Every decision reads the timer with placement parasitics, brought up to
# date in full after each round of edits.

# ---------------------------------------------------------------- names
proc marapi_cts_block {} { return [ord::get_db_block] }

proc marapi_cts_um {dbu} {
    return [expr {double($dbu) / [[marapi_cts_block] getDbUnitsPerMicron]}]
}

# The driving iterm of a net, or "" for a port or an undriven net.
proc marapi_cts_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc marapi_cts_is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc marapi_cts_is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# A clock sink: a flip-flop's or an SRAM's clock pin.
proc marapi_cts_is_sink {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { return [expr {[[$iterm getMTerm] getName] eq "clk"}] }
    if {[marapi_cts_is_gate $inst] || [marapi_cts_is_buffer $inst]} { return 0 }
    return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
}

proc marapi_cts_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------- timing
# Late rising arrival of the clock at a pin, in the SDC's unit (ps).
proc marapi_cts_arrival {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {![llength $pin]} { return "" }
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || ![string is double -strict $value]} { return "" }
    return $value
}

proc marapi_cts_median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc marapi_cts_mean {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [expr {$sum / max(1, [llength $values])}]
}

# Walks the tree below a net. Calls back with each sink iterm and the clock
# gate it is behind ("" for the free tree); stops at clock gates when asked.
proc marapi_cts_walk {net gate callback {into_gates 1}} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[marapi_cts_is_sink $iterm]} {
            {*}$callback $iterm $gate
        } elseif {[marapi_cts_is_buffer $inst] || [marapi_cts_is_gate $inst]} {
            if {[marapi_cts_is_gate $inst] && [[$iterm getMTerm] getName] ne "CLK"} continue
            if {[marapi_cts_is_gate $inst] && !$into_gates} {
                {*}$callback $iterm $gate
                continue
            }
            set next $gate
            if {[marapi_cts_is_gate $inst]} { set next [$inst getName] }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    marapi_cts_walk [$out getNet] $next $callback $into_gates
                }
            }
        }
    }
}

# Arrivals of every sink below the clock port, grouped by clock gate, with
# "free" for the registers that no gate drives and "sram" for the macros.
proc marapi_cts_groups {port} {
    set ::marapi_cts_collect {}
    set net [[[marapi_cts_block] findBTerm $port] getNet]
    marapi_cts_walk $net "" marapi_cts_collect_sink
    return $::marapi_cts_collect
}

proc marapi_cts_collect_sink {iterm gate} {
    set key [expr {$gate eq "" ? "free" : $gate}]
    if {[[[$iterm getInst] getMaster] isBlock]} { set key sram }
    set time [marapi_cts_arrival $iterm]
    if {$time ne ""} { dict lappend ::marapi_cts_collect $key $time }
}

proc marapi_cts_report {port title} {
    set groups [marapi_cts_groups $port]
    set all {}
    puts "clock tree $title: arrivals at the sinks of $port (ps)"
    puts [format "  %-52s %6s %8s %8s %8s" group sinks min median max]
    foreach key [lsort [dict keys $groups]] {
        set times [dict get $groups $key]
        lappend all {*}$times
        set sorted [lsort -real $times]
        puts [format "  %-52s %6d %8.1f %8.1f %8.1f" $key [llength $times] \
            [lindex $sorted 0] [marapi_cts_median $times] [lindex $sorted end]]
    }
    set sorted [lsort -real $all]
    puts [format "  %-52s %6d %8.1f %8.1f %8.1f  spread %.1f" all [llength $all] \
        [lindex $sorted 0] [marapi_cts_median $all] [lindex $sorted end] \
        [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    return $groups
}

# ---------------------------------------------------------------- SRAM clock pins
# Before the tree: take the SRAM clock pins off the clock net.
proc marapi_cts_unhook_srams {} {
    set ::marapi_cts_srams {}
    foreach inst [[marapi_cts_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm clk]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend ::marapi_cts_srams [$inst getName] [[$iterm getNet] getName]
        $iterm disconnect
    }
    puts "clock tree: [expr {[llength $::marapi_cts_srams] / 2}] SRAM clock pins taken off the tree builder"
}

# The leaf buffers of the free register tree: buffers that drive flip-flop
# clock pins directly, with no clock gate above them.
proc marapi_cts_free_leaves {port} {
    set ::marapi_cts_leaves {}
    set net [[[marapi_cts_block] findBTerm $port] getNet]
    marapi_cts_walk $net "" marapi_cts_collect_leaf 0
    return [lsort -unique $::marapi_cts_leaves]
}

proc marapi_cts_collect_leaf {iterm gate} {
    if {$gate ne "" || [marapi_cts_is_gate [$iterm getInst]]} return
    set driver [marapi_cts_driver [$iterm getNet]]
    if {$driver ne "" && [marapi_cts_is_buffer [$driver getInst]]} {
        lappend ::marapi_cts_leaves [$driver getInst]
    }
}

# After the tree: each SRAM clock pin gets a buffer of its own beside it,
# fed from the net that feeds the nearest leaf buffer of the free tree, so
# that it sits at the level of the leaf buffers.
proc marapi_cts_hang_srams {port master} {
    set block [marapi_cts_block]
    set db [ord::get_db]
    set cell [$db findMaster $master]
    set leaves [marapi_cts_free_leaves $port]
    if {![llength $leaves]} { error "clock tree: no leaf buffer on the free tree of $port" }
    set index 0
    foreach {name net_name} $::marapi_cts_srams {
        set inst [$block findInst $name]
        set pin [$inst findITerm clk]
        lassign [marapi_cts_point $pin] px py
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            set box [$leaf getBBox]
            set distance [expr {abs([$box xMin] - $px) + abs([$box yMin] - $py)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        set feed [[$best findITerm A] getNet]
        set buffer [odb::dbInst_create $block $cell "clkbuf_sram_$index"]
        set out [odb::dbNet_create $block "clknet_sram_$index"]
        incr index
        $out setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $out
        $pin connect $out
        # Beside the pin, outside the macro and its halo; legalised later.
        set macro [$inst getBBox]
        set x [expr {$px < ([$macro xMin] + [$macro xMax]) / 2 ? [$macro xMin] - 10000 : [$macro xMax] + 10000}]
        $buffer setLocation $x $py
        $buffer setPlacementStatus PLACED
        puts [format "clock tree: %s/clk on %s, fed from %s beside leaf %s (%.1f um away)" \
            $name [$buffer getName] [$feed getName] [$best getName] [marapi_cts_um $best_distance]]
    }
}

# ---------------------------------------------------------------- sinks on upper nets
# The tree builder leaves some registers on nets that also feed further tree
# buffers. On run r11 one register was left on clknet_3_3_0_clk_core_regs,
# an upper net of 146 um with ten other loads (leaf buffers, delay buffers
# and a dummy load), and its clock pin reached 87.7 ps of slew at TT
# against 60 ps, the worst of the block. Each such net hands its sinks to
# a copy of its driver placed at their centre, so that they become a leaf
# of their own, which the split and the balancing below then treat like
# any other.
proc marapi_cts_lift_sinks {port} {
    set block [marapi_cts_block]
    set nets [marapi_cts_context_nets $port]
    set lifted 0
    set index 0
    dict for {name entry} $nets {
        lassign $entry net time context
        if {$context eq "weak"} continue
        set driver [marapi_cts_driver $net]
        if {$driver eq ""} continue
        set buffer [$driver getInst]
        if {![marapi_cts_is_buffer $buffer]} continue
        set sinks {}
        set others 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[marapi_cts_is_sink $iterm]} {
                lappend sinks $iterm
            } elseif {![marapi_cts_is_dummy [$iterm getInst]]} {
                incr others
            }
        }
        if {!$others || ![llength $sinks]} continue
        set copy [odb::dbInst_create $block [$buffer getMaster] "clkbuf_lift_$index"]
        set out [odb::dbNet_create $block "clknet_lift_$index"]
        incr index
        $out setSigType CLOCK
        [$copy findITerm A] connect $net
        [$copy findITerm Y] connect $out
        set points {}
        foreach sink $sinks {
            lappend points [marapi_cts_point $sink]
            $sink disconnect
            $sink connect $out
        }
        lassign [marapi_cts_centre $points] cx cy
        $copy setLocation [expr {round($cx)}] [expr {round($cy)}]
        $copy setPlacementStatus PLACED
        incr lifted [llength $sinks]
        puts [format "clock tree: %d sinks of %s (with %d tree loads) moved to %s" \
            [llength $sinks] [$net getName] $others [$copy getName]]
    }
    puts "clock tree: $lifted sinks lifted off upper nets onto $index new leaves"
}

# ---------------------------------------------------------------- clock gates
# A clock gate whose registers are spread over the die gets a deep branch
# of its own from the tree builder: in the placement after commit 3339f4a
# the tap updater's line gate (1,031 registers over 103 x 137 um) took
# 212 ps from its clock pin to its last register, and the builder padded
# the rest of the tree to match. Before the tree is built, such a gate is
# cloned, one copy for each part of its registers, the registers being
# bisected along the longer side until every part spans at most max_um
# (half perimeter). The copies share the gate's clock, enable and test
# enable, so every register sees the same gated clock.
proc marapi_cts_span {points} {
    lassign [marapi_cts_box $points] x0 y0 x1 y1
    return [expr {($x1 - $x0) + ($y1 - $y0)}]
}

proc marapi_cts_bisect {items limit smallest} {
    set points [lmap item $items { lindex $item 1 }]
    if {[llength $items] < 2 * $smallest || [marapi_cts_span $points] <= $limit} {
        return [list $items]
    }
    lassign [marapi_cts_box $points] x0 y0 x1 y1
    set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
    set order [lsort -real -command [list apply {{axis a b} {
        expr {[lindex $a 1 $axis] < [lindex $b 1 $axis] ? -1 : [lindex $a 1 $axis] > [lindex $b 1 $axis] ? 1 : 0}
    }} $axis] $items]
    set half [expr {[llength $order] / 2}]
    return [concat [marapi_cts_bisect [lrange $order 0 [expr {$half - 1}]] $limit $smallest] \
                   [marapi_cts_bisect [lrange $order $half end] $limit $smallest]]
}

proc marapi_cts_clone_gates {max_um smallest} {
    set block [marapi_cts_block]
    set limit [expr {$max_um * [$block getDbUnitsPerMicron]}]
    set clones 0
    set gates {}
    foreach inst [$block getInsts] {
        if {[marapi_cts_is_gate $inst]} { lappend gates $inst }
    }
    foreach inst $gates {
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set items {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend items [list $iterm [marapi_cts_point $iterm]] }
        }
        set parts [marapi_cts_bisect $items $limit $smallest]
        if {[llength $parts] < 2} continue
        set index 0
        foreach part [lrange $parts 1 end] {
            incr index
            set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone_$index"]
            foreach pin {CLK ENA SE} {
                set source [[$inst findITerm $pin] getNet]
                if {$source ne "NULL"} { [$copy findITerm $pin] connect $source }
            }
            set out [odb::dbNet_create $block "[$net getName]_clone_$index"]
            $out setSigType CLOCK
            [$copy findITerm GCLK] connect $out
            foreach item $part {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $out
            }
            lassign [marapi_cts_centre [lmap item $part { lindex $item 1 }]] cx cy
            $copy setLocation [expr {round($cx)}] [expr {round($cy)}]
            $copy setPlacementStatus PLACED
            incr clones
        }
        lassign [marapi_cts_centre [lmap item [lindex $parts 0] { lindex $item 1 }]] cx cy
        $inst setLocation [expr {round($cx)}] [expr {round($cy)}]
        puts [format "clock tree: %s split into %d gates over %d registers" [$inst getName] [llength $parts] [llength $items]]
    }
    puts "clock tree: $clones clock gate copies added"
}

# ---------------------------------------------------------------- balancing
# The elements balanced are the clock gates and the SRAM clock buffers: each
# has one clock input and a set of sinks below it. An element whose sinks
# arrive later than the free registers' median is moved to an earlier net of
# the free tree near it; one whose sinks arrive earlier gets a delay buffer
# in front of its clock input, one a round.

# After edits through odb, the timer is brought up to date in full: the
# incremental update left stale arrivals on edited branches in a session
# with two corners.
proc marapi_cts_retime {} {
    sta::network_changed
    estimate_parasitics -placement
    sta::find_timing -full_update
}

proc marapi_cts_pin_arrival {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "" }
    return [marapi_cts_arrival $iterm]
}

# Nets of the free tree with the arrival at their driver's output.
proc marapi_cts_free_nets {port} {
    set ::marapi_cts_nets {}
    set net [[[marapi_cts_block] findBTerm $port] getNet]
    dict set ::marapi_cts_nets [$net getName] [list $net 0.0]
    marapi_cts_collect_nets $net
    return $::marapi_cts_nets
}

proc marapi_cts_collect_nets {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![marapi_cts_is_buffer $inst]} continue
        set name [$inst getName]
        if {[string match clkbuf_sram_* $name] || [string match clkdly_* $name]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL" || [dict exists $::marapi_cts_nets [$out getName]]} continue
        set time [marapi_cts_pin_arrival $inst Y]
        if {$time eq ""} continue
        dict set ::marapi_cts_nets [$out getName] [list $out $time]
        marapi_cts_collect_nets $out
    }
}

# The distance from a point to the nearest pin of a net, in um.
proc marapi_cts_net_distance {net x y} {
    set best ""
    foreach iterm [$net getITerms] {
        lassign [marapi_cts_point $iterm] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
                if {$best eq "" || $distance < $best} { set best $distance }
            }
        }
    }
    return [marapi_cts_um $best]
}

# The element (clock gate or SRAM clock buffer) above each group of sinks.
proc marapi_cts_element {key} {
    set block [marapi_cts_block]
    if {$key eq "free"} { return "" }
    return [$block findInst $key]
}

proc marapi_cts_element_input {inst} {
    if {[marapi_cts_is_gate $inst]} { return [$inst findITerm CLK] }
    return [$inst findITerm A]
}

# Group keys by element: the SRAM clock buffers stand for their SRAM.
proc marapi_cts_element_groups {port} {
    set ::marapi_cts_collect {}
    set net [[[marapi_cts_block] findBTerm $port] getNet]
    marapi_cts_walk $net "" marapi_cts_collect_element
    return $::marapi_cts_collect
}

proc marapi_cts_collect_element {iterm gate} {
    set key [expr {$gate eq "" ? "free" : $gate}]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set key [[marapi_cts_driver [$iterm getNet]] getInst]
        set key [$key getName]
    }
    set time [marapi_cts_arrival $iterm]
    if {$time ne ""} { dict lappend ::marapi_cts_collect $key $time }
}

proc marapi_cts_delay {inst master index} {
    set block [marapi_cts_block]
    set input [marapi_cts_element_input $inst]
    set feed [$input getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkdly_$index"]
    set net [odb::dbNet_create $block "clknet_dly_$index"]
    $net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $input connect $net
    set box [$inst getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}

proc marapi_cts_balance {port delay_master tolerance rounds} {
    set index 0
    set delayed {}
    for {set round 1} {$round <= $rounds} {incr round} {
        marapi_cts_retime
        set groups [marapi_cts_element_groups $port]
        set target [marapi_cts_median [dict get $groups free]]
        set nets [marapi_cts_free_nets $port]
        set changes 0
        dict for {key times} $groups {
            if {$key eq "free"} continue
            set inst [marapi_cts_element $key]
            set middle [marapi_cts_median $times]
            set error [expr {$middle - $target}]
            if {abs($error) <= $tolerance} continue
            set input [marapi_cts_element_input $inst]
            if {$error < 0} {
                marapi_cts_delay $inst $delay_master $index
                incr index
                dict incr delayed $key
                incr changes
                puts [format "clock tree round %d: %s %.1f ps early, delay buffer added" $round $key [expr {-$error}]]
                continue
            }
            if {[dict exists $delayed $key]} continue
            # Late: the net whose estimated arrival at this input comes
            # nearest to the one wanted, within 80 um. The copies of a cloned
            # gate sit among their registers, often far from the builder's
            # macro tree, and 50 um left some 30 ps late.
            set now [marapi_cts_arrival $input]
            if {$now eq ""} continue
            set wanted [expr {$now - $error}]
            lassign [marapi_cts_point $input] x y
            set own [$input getNet]
            set best ""
            set best_score 0
            dict for {name entry} $nets {
                lassign $entry net time
                if {$net eq $own} continue
                set distance [marapi_cts_net_distance $net $x $y]
                if {$distance > 80.0} continue
                set estimate [expr {$time + 0.3 * $distance}]
                set score [expr {abs($estimate - $wanted)}]
                if {$best eq "" || $score < $best_score} {
                    set best $net
                    set best_score $score
                    set best_estimate $estimate
                }
            }
            if {$best eq "" || [expr {$now - $best_estimate}] < $tolerance} continue
            $input disconnect
            $input connect $best
            incr changes
            puts [format "clock tree round %d: %s %.1f ps late, input moved to %s (estimate %.1f ps for %.1f)" \
                $round $key $error [$best getName] $best_estimate $wanted]
        }
        puts "clock tree round $round: target $target ps, $changes changes"
        if {!$changes} break
    }
    marapi_cts_retime
}

# ---------------------------------------------------------------- leaf balancing
# After the gates, each leaf driver (the buffer, clock gate or SRAM clock
# buffer that drives sinks directly) is balanced the same way against the
# median of all sinks. A leaf moves only to a net behind the same clock gate,
# so that no register leaves its gate.

# Every tree net below the port with its clock gate and driver arrival.
proc marapi_cts_context_nets {port} {
    set ::marapi_cts_nets {}
    set net [[[marapi_cts_block] findBTerm $port] getNet]
    dict set ::marapi_cts_nets [$net getName] [list $net 0.0 ""]
    marapi_cts_collect_context $net ""
    return $::marapi_cts_nets
}

proc marapi_cts_collect_context {net gate} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set context $gate
        if {[marapi_cts_is_gate $inst]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            set context [$inst getName]
            set out [[$inst findITerm GCLK] getNet]
            set time [marapi_cts_pin_arrival $inst GCLK]
        } elseif {[marapi_cts_is_buffer $inst]} {
            if {[string match clkbuf_sram_* [$inst getName]]} continue
            set out [[$inst findITerm Y] getNet]
            set time [marapi_cts_pin_arrival $inst Y]
        } else {
            continue
        }
        if {$out eq "NULL" || $time eq "" || [dict exists $::marapi_cts_nets [$out getName]]} continue
        # Delay buffers and clock gates are weak drivers: their nets take no
        # further load.
        if {[string match clkdly_* [$inst getName]] || [marapi_cts_is_gate $inst]} {
            dict set ::marapi_cts_nets [$out getName] [list $out $time "weak"]
        } else {
            dict set ::marapi_cts_nets [$out getName] [list $out $time $context]
        }
        marapi_cts_collect_context $out $context
    }
}

# Sinks grouped by the instance that drives their net.
proc marapi_cts_leaf_groups {port} {
    set ::marapi_cts_collect {}
    set net [[[marapi_cts_block] findBTerm $port] getNet]
    marapi_cts_walk $net "" marapi_cts_collect_leaf_sink
    return $::marapi_cts_collect
}

proc marapi_cts_collect_leaf_sink {iterm gate} {
    set driver [marapi_cts_driver [$iterm getNet]]
    if {$driver eq ""} return
    set time [marapi_cts_arrival $iterm]
    if {$time ne ""} { dict lappend ::marapi_cts_collect [[$driver getInst] getName] $time }
}

# A driver whose net reaches only sinks: moving it cannot close a loop or
# carry another branch with it. The split counts the tree builder's dummy
# loads as sinks, so that their drivers move to their registers; balancing
# does not, since on the trial of run r09 that let leaves onto far earlier
# nets.
proc marapi_cts_pure_leaf {inst {dummies_count 0}} {
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach iterm [[$out getNet] getITerms] {
            if {![$iterm isInputSignal] || [marapi_cts_is_sink $iterm]} continue
            if {$dummies_count && [marapi_cts_is_dummy [$iterm getInst]]} continue
            return 0
        }
    }
    return 1
}

# A dummy load of the tree builder: a cell whose outputs drive nothing.
proc marapi_cts_is_dummy {inst} {
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal]} continue
        set net [$out getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { return 0 }
        }
    }
    return 1
}

proc marapi_cts_subtree_latest {inst} {
    set ::marapi_cts_latest 0.0
    foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            marapi_cts_walk [$out getNet] "" marapi_cts_note_latest
        }
    }
    return $::marapi_cts_latest
}

proc marapi_cts_note_latest {iterm gate} {
    set time [marapi_cts_arrival $iterm]
    if {$time ne "" && $time > $::marapi_cts_latest} { set ::marapi_cts_latest $time }
}

proc marapi_cts_balance_leaves {port delay_master tolerance rounds} {
    set index 1000
    set delayed {}
    set moved {}
    set origin {}
    for {set round 1} {$round <= $rounds} {incr round} {
        marapi_cts_retime
        set groups [marapi_cts_leaf_groups $port]
        set all {}
        dict for {key times} $groups { lappend all {*}$times }
        set target [marapi_cts_median $all]
        set nets [marapi_cts_context_nets $port]
        set early 0
        set late 0
        set reverted 0
        dict for {key times} $groups {
            set inst [[marapi_cts_block] findInst $key]
            set middle [marapi_cts_median $times]
            set error [expr {$middle - $target}]
            if {abs($error) <= $tolerance} continue
            if {![marapi_cts_pure_leaf $inst]} {
                # A driver that also feeds further buffers is delayed only
                # when every sink below it is early.
                if {$error > 0 || [marapi_cts_is_gate $inst]} continue
                if {[marapi_cts_subtree_latest $inst] > $target - $tolerance} continue
            }
            set input [marapi_cts_element_input $inst]
            set own [$input getNet]
            if {![dict exists $nets [$own getName]]} continue
            set context [lindex [dict get $nets [$own getName]] 2]
            if {$context eq "weak"} {
                if {$error > 0} continue
            }
            if {$error < 0} {
                if {[dict exists $moved $key]} {
                    # A move that overshot by more than the lateness it
                    # cured is undone, and the leaf is not touched again.
                    lassign [dict get $origin $key] first_net first_error
                    if {-$error <= $first_error || [dict exists $delayed $key]} continue
                    $input disconnect
                    $input connect $first_net
                    dict set delayed $key 0
                    incr reverted
                    continue
                }
                marapi_cts_delay $inst $delay_master $index
                # The new net joins the same gate's nets.
                incr index
                dict incr delayed $key
                incr early
                continue
            }
            if {[dict exists $delayed $key]} continue
            if {[dict exists $moved $key] && [dict get $moved $key] >= 2} continue
            set now [marapi_cts_arrival $input]
            if {$now eq ""} continue
            set wanted [expr {$now - $error}]
            lassign [marapi_cts_point $input] x y
            set out [[$inst findITerm [expr {[marapi_cts_is_gate $inst] ? "GCLK" : "Y"}]] getNet]
            set best ""
            set best_score 0
            dict for {name entry} $nets {
                lassign $entry net time net_context
                if {$net_context ne $context || $net eq $own || $net eq $out} continue
                if {$time > $now - $tolerance} continue
                set distance [marapi_cts_net_distance $net $x $y]
                if {$distance > 60.0} continue
                set estimate [expr {$time + 0.3 * $distance}]
                set score [expr {abs($estimate - $wanted)}]
                if {$best eq "" || $score < $best_score} {
                    set best $net
                    set best_score $score
                    set best_estimate $estimate
                }
            }
            if {$best eq "" || [expr {$now - $best_estimate}] < $tolerance} continue
            if {![dict exists $origin $key]} { dict set origin $key [list $own $error] }
            $input disconnect
            $input connect $best
            dict incr moved $key
            incr late
        }
        puts "clock tree leaf round $round: target [format %.1f $target] ps, $early delayed, $late moved, $reverted moves undone"
        if {!($early + $late + $reverted)} break
    }
    marapi_cts_retime
}

# ---------------------------------------------------------------- wide leaves
# On run r07 the leaf nets whose clock pin slew was over 60 ps at TT after
# routing spanned 70 to 95 um (half perimeter of driver and sinks), or had
# their driver far from a tight cluster of sinks. Before balancing, each
# leaf net that spans more than max_um is split in two along its longer
# side, the new half driven by a copy of its buffer at the half's centre,
# and a pure leaf buffer is moved to the centre of its sinks.

proc marapi_cts_box {points} {
    set xs [lmap p $points { lindex $p 0 }]
    set ys [lmap p $points { lindex $p 1 }]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                 [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc marapi_cts_centre {points} {
    set sx 0
    set sy 0
    foreach p $points {
        set sx [expr {$sx + [lindex $p 0]}]
        set sy [expr {$sy + [lindex $p 1]}]
    }
    set n [llength $points]
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Passes repeat until no leaf is over the limit: on run r08 one pass left a
# half that still spanned 76 um.
proc marapi_cts_split_wide_leaves {port max_um {passes 4}} {
    for {set pass 1} {$pass <= $passes} {incr pass} {
        lassign [marapi_cts_split_pass $port $max_um $pass] split moved
        puts "clock tree split pass $pass: $split leaf nets over $max_um um split, $moved leaf buffers moved to their sinks"
        marapi_cts_retime
        if {!$split} return
    }
    puts "clock tree: leaf nets still over $max_um um after $passes passes"
}

proc marapi_cts_split_pass {port max_um pass} {
    set block [marapi_cts_block]
    set limit [expr {$max_um * [$block getDbUnitsPerMicron]}]
    set nets [marapi_cts_context_nets $port]
    set split 0
    set moved 0
    set index 0
    dict for {name entry} $nets {
        lassign $entry net time context
        if {$context eq "weak"} continue
        set driver [marapi_cts_driver $net]
        if {$driver eq ""} continue
        set buffer [$driver getInst]
        if {![marapi_cts_is_buffer $buffer]} continue
        set sinks {}
        set points {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [marapi_cts_is_sink $iterm]} {
                lappend sinks $iterm
                lappend points [marapi_cts_point $iterm]
            }
        }
        if {[llength $sinks] < 4} continue
        lassign [marapi_cts_box $points] x0 y0 x1 y1
        set span [expr {($x1 - $x0) + ($y1 - $y0)}]
        set pure [marapi_cts_pure_leaf $buffer 1]
        if {$span > $limit} {
            # Split along the longer side at the median sink.
            set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
            set order [lsort -real -index 1 [lmap s $sinks p $points { list $s [lindex $p $axis] $p }]]
            set half [expr {[llength $order] / 2}]
            set first [lrange $order 0 [expr {$half - 1}]]
            set second [lrange $order $half end]
            set copy [odb::dbInst_create $block [$buffer getMaster] "clkbuf_split_${port}_${pass}_$index"]
            set out [odb::dbNet_create $block "clknet_split_${port}_${pass}_$index"]
            incr index
            $out setSigType CLOCK
            [$copy findITerm A] connect [[$buffer findITerm A] getNet]
            [$copy findITerm Y] connect $out
            foreach item $second {
                set sink [lindex $item 0]
                $sink disconnect
                $sink connect $out
            }
            lassign [marapi_cts_centre [lmap item $second { lindex $item 2 }]] cx cy
            $copy setLocation [expr {round($cx)}] [expr {round($cy)}]
            $copy setPlacementStatus PLACED
            if {$pure} {
                lassign [marapi_cts_centre [lmap item $first { lindex $item 2 }]] cx cy
                $buffer setLocation [expr {round($cx)}] [expr {round($cy)}]
            }
            incr split
        } elseif {$pure} {
            lassign [marapi_cts_centre $points] cx cy
            lassign [marapi_cts_point [$buffer findITerm Y]] bx by
            if {abs($bx - $cx) + abs($by - $cy) > $limit / 2} {
                $buffer setLocation [expr {round($cx)}] [expr {round($cy)}]
                incr moved
            }
        }
    }
    return [list $split $moved]
}
