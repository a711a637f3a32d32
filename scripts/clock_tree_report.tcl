# ============================================================================
# clock_tree_report.tcl : clk_core insertion, skew and slowest leaf nets per corner
# ============================================================================

# Insertion delay is the late arrival of the rising clk_core edge at a sink,
# counted from the clk_core port, with propagated clocks and the SDC's 5%
# derate. Sinks are the register clock pins and the SRAM clk pins on
# clk_core. Skew is the spread of those arrivals.

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# ---------------------------------------------------------------- settings
# The extracted SPEF names instances as the sign-off command's own copy of
# the layout does (layout/final.odb beside parasitics/). Read into the flow's
# database, 417 clock nets of run r07 whose names hold an escaped '/' found
# no parasitics, so the routed check reads that copy, and fails if it is
# older than the flow's final database.
set parasitics [file normalize [setting MARAPI_PARASITICS build/signoff/marapi_ec/parasitics]]
set final      [file normalize [setting MARAPI_FINAL build/flow/results/asap7/marapi_ec/eco/6_final.odb]]
set database   [file normalize [setting MARAPI_DATABASE [file join [file dirname $parasitics] layout final.odb]]]
set work       [file normalize [setting MARAPI_CLOCK_WORK build/own_checks/clock_tree]]
set platform   [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]

# The limits can be tightened from the environment (MARAPI_MAX_INSERTION,
# MARAPI_MAX_SKEW), never loosened.
set clock          clk_core
set max_insertion  [expr {min(350.0, [setting MARAPI_MAX_INSERTION 350.0])}]
set max_skew       [expr {min(80.0, [setting MARAPI_MAX_SKEW 80.0])}]
set corners        {SS TT FF}
set modes          {func scan_shift}

# ============================================================================
# One corner and mode, in a session of its own
# ============================================================================

if {[info exists ::env(MARAPI_CLOCK_CORNER)]} {
    set corner $::env(MARAPI_CLOCK_CORNER)
    set mode   $::env(MARAPI_CLOCK_MODE)
    if {$corner ni $corners || $mode ni $modes} {
        puts "unknown corner $corner or mode $mode"
        exit 1
    }
    suppress_message STA 1212

    # ------------------------------------------------------------ libraries
    # The kit's clock gates pass no rising edge in OpenSTA once SE is held
    # at 1, as it is in scan shift. A copy of the sequential Liberty drops
    # the condition of the falling-only arc, so the gated registers stay
    # clocked. The copy stays in the scratch folder.
    set nldm [file join $platform lib NLDM]
    file mkdir [file join $work liberty]
    foreach flavour {L R SL} {
        foreach {part stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            set library [file join $nldm asap7sc7p5t_${part}_${flavour}VT_${corner}_nldm_$stamp]
            if {$part eq "SEQ"} {
                set file [open $library]
                set text [read $file]
                close $file
                set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
                puts "liberty: $mended clock gate arcs opened in [file tail $library]"
                set library [file join $work liberty [file tail $library]]
                set file [open $library w]
                puts -nonewline $file $text
                close $file
            }
            read_liberty $library
        }
    }
    read_liberty [file join $nldm fakeram7_256x256.lib]

    read_db $database

    # ------------------------------------------------------------ parasitics
    set spef [file join $parasitics $corner.spef]
    if {[file exists $spef] && [file mtime $spef] >= [file mtime $database]} {
        set source "extracted [file tail $spef]"
        proc load_parasitics {} {
            sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::spef] 1]
            read_spef $::spef
            sta::set_path_divider /
        }
    } else {
        set source [expr {[file exists $spef] ? "estimated, [file tail $spef] older than the database" : "estimated"}]
        source [file join $platform setRC.tcl]
        # The clock nets are routed from M5 up.
        set_wire_rc -clock -layer M5
        proc load_parasitics {} {
            estimate_parasitics -placement
        }
    }
    load_parasitics

    # ------------------------------------------------------------ constraints
    # Sign-off holds scan_en by case analysis in both modes, so the flow's
    # switch that leaves it free is cleared.
    unset -nocomplain ::env(MARAPI_SCAN_EN_FREE)
    set ::clock_tree_built 1
    read_sdc [file join $root constraints marapi_ec_$mode.sdc]
    set_propagated_clock [all_clocks]
    sta::set_analysis_type_cmd on_chip_variation

    # An SDC that asked for arrivals keeps stale loads until parasitics are
    # read again.
    load_parasitics
    sta::worst_slack_cmd max

    # ------------------------------------------------------------ annotation
    # A SPEF whose names miss the database leaves nets bare, and their wires
    # would count as zero. Every net with a load must carry parasitics.
    sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set bare 0
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [get_pins -quiet $name]
        set net [expr {[llength $pin] ? [[lindex $pin 0] net] : [get_nets -quiet $name]}]
        if {$net eq "NULL" || ![llength $net]} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr bare
            if {$bare <= 10} { puts "no parasitics on [get_full_name $net]" }
        }
    }

    # ------------------------------------------------------------ sinks
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [get_pins -quiet "[$inst getName]/clk"]
        if {[llength $pin]} { dict set sinks [get_full_name $pin] $pin }
    }

    # ------------------------------------------------------------ arrivals
    proc late_rise {pin clock} {
        set latest ""
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop" [$path tag]]} continue
            set time [expr {[$path arrival] * 1e12}]
            if {$latest eq "" || $time > $latest} { set latest $time }
        }
        $paths finish
        return $latest
    }

    set origin [late_rise [sta::get_port_pin_error port [get_ports $clock]] $clock]
    if {$origin eq ""} {
        puts "no $clock arrival at its own port"
        exit 1
    }
    puts "port arrival  $clock [format %.1f $origin] ps"

    set arrivals {}
    set missing {}
    set slews {}
    dict for {name pin} $sinks {
        set time [late_rise $pin $clock]
        if {$time eq ""} {
            lappend missing $name
            continue
        }
        lappend arrivals [list [expr {$time - $origin}] $name]
        lappend slews [list [get_property $pin slew_max] $name]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set slews    [lsort -real -index 0 $slews]

    set slew 0.0
    if {[llength $slews]} {
        lassign [lindex $slews end] slew worst
        set middle [lindex $slews [expr {[llength $slews] / 2}] 0]
        puts "slowest edge  $worst [format %.1f $slew] ps, median [format %.1f $middle] ps"
    }

    if {[llength $arrivals]} {
        lassign [lindex $arrivals 0] earliest first
        lassign [lindex $arrivals end] latest last
        puts "earliest sink $first [format %.1f $earliest] ps"
        puts "latest sink   $last [format %.1f $latest] ps"
    } else {
        lassign {0 0} earliest latest
    }
    foreach name [lrange $missing 0 9] {
        puts "no $clock arrival at $name"
    }
    report_clock_latency -clock $clock

    # ------------------------------------------------------------ leaf nets
    # Every clock pin of a register or SRAM on any clock, grouped by the net
    # that drives it. The span is the half perimeter of the box around the
    # net's driver and loads.
    set block [ord::get_db_block]
    set clock_pins [all_registers -clock_pins]
    dict for {name pin} $sinks {
        if {[string match */clk $name]} { lappend clock_pins $pin }
    }
    set leaf_slews {}
    foreach pin $clock_pins {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set time [get_property $pin slew_max]
        set net_name [$net getName]
        if {![dict exists $leaf_slews $net_name] || $time > [lindex [dict get $leaf_slews $net_name] 0]} {
            dict set leaf_slews $net_name [list $time [get_full_name $pin]]
        }
    }

    set leaves {}
    dict for {net_name worst} $leaf_slews {
        set net [$block findNet $net_name]
        set xs {}
        set ys {}
        set fanout 0
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} { incr fanout }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [$block getDbUnitsPerMicron]}]
        lappend leaves [list {*}$worst $span $fanout $net_name]
    }
    set leaves [lsort -real -decreasing -index 0 $leaves]
    puts "leaf nets     [llength $leaves]"
    foreach leaf [lrange $leaves 0 9] {
        lassign $leaf time pin span fanout net_name
        puts [format "clock_leaf %.1f %.1f %d %s %s" $time $span $fanout $net_name $pin]
    }

    puts [format "clock_tree_result {%s} %d %d %d %.1f %.1f %.1f" \
        $source $bare [llength $arrivals] [llength $missing] $latest [expr {$latest - $earliest}] $slew]
    exit 0
}

# ============================================================================
# Every corner and mode
# ============================================================================

if {![file exists $database]} {
    puts "FAIL $database does not exist"
    exit 1
}
# MARAPI_FINAL=none leaves the date check out, for a trial database.
if {$final ne [file normalize none] && [file exists $final] && [file mtime $database] < [file mtime $final]} {
    puts "FAIL $database is older than $final: run the sign-off command on the final database first"
    exit 1
}
file mkdir $work

puts "database   $database"
puts "parasitics [setting MARAPI_PARASITICS build/signoff/marapi_ec/parasitics]"
puts ""
puts [format "%-7s %-11s %-34s %6s %13s %8s %14s  %s" \
    corner mode parasitics sinks insertion_ps skew_ps clock_slew_ps result]

set failures 0
set worst_leaves {}
foreach corner $corners {
    foreach mode $modes {
        set log [file join $work ${corner}_$mode.log]
        set ::env(MARAPI_CLOCK_CORNER) $corner
        set ::env(MARAPI_CLOCK_MODE)   $mode
        file delete $log
        catch {exec openroad -exit -no_init -threads 2 [info script] >& $log}

        set text ""
        if {[file exists $log]} {
            set file [open $log]
            set text [read $file]
            close $file
        }

        if {![regexp -line {^clock_tree_result \{([^\}]*)\} (\d+) (\d+) (\d+) (\S+) (\S+) (\S+)$} $text \
                  -> source bare sinks missing insertion skew slew]} {
            puts [format "%-7s %-11s %s" $corner $mode "FAIL report not read, see $log"]
            incr failures
            continue
        }

        # Worst leaf nets, printed once per corner below
        set leaves [regexp -all -inline -line {^clock_leaf \S+ \S+ \d+ \S+ \S+$} $text]
        if {[llength $leaves] == 0} {
            puts [format "%-7s %-11s %s" $corner $mode "FAIL no leaf nets in $log"]
            incr failures
            continue
        }
        if {$mode eq [lindex $modes 0]} { dict set worst_leaves $corner $leaves }

        set problems {}
        if {$bare > 0}                  { lappend problems "$bare loaded nets without parasitics" }
        if {$sinks == 0}                { lappend problems "no sinks" }
        if {$missing > 0}               { lappend problems "$missing sinks without arrival" }
        if {$insertion > $max_insertion} { lappend problems "insertion over $max_insertion ps" }
        if {$skew > $max_skew}          { lappend problems "skew over $max_skew ps" }
        set result [expr {[llength $problems] ? "FAIL [join $problems {, }]" : "PASS"}]
        if {[llength $problems]} { incr failures }

        puts [format "%-7s %-11s %-34s %6d %13.1f %8.1f %14.1f  %s" \
            $corner $mode $source $sinks $insertion $skew $slew $result]
    }
}

# ---------------------------------------------------------------- leaf nets
foreach corner [dict keys $worst_leaves] {
    puts ""
    puts "worst clock leaf nets at $corner, [lindex $modes 0] (span: half perimeter of driver and loads)"
    puts [format "%8s %8s %7s  %-56s %s" slew_ps span_um fanout net "worst sink"]
    foreach leaf [dict get $worst_leaves $corner] {
        lassign [regexp -inline {^clock_leaf (\S+) (\S+) (\d+) (\S+) (\S+)$} $leaf] -> time span fanout net pin
        puts [format "%8.1f %8.1f %7d  %-56s %s" $time $span $fanout $net $pin]
    }
}

puts ""
if {$failures} {
    puts "CLOCK TREE FAIL: $failures of [expr {[llength $corners] * [llength $modes]}] corner and mode reports over the limits or unread (insertion $max_insertion ps, skew $max_skew ps)"
    exit 1
}
puts "CLOCK TREE PASS: insertion at most $max_insertion ps and skew at most $max_skew ps at every corner and mode"
exit 0
