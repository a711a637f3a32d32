# ============================================================================
# port_timing_table.tcl : hand-off port slack against sign-off's
# ============================================================================

set runs [lassign $argv tolerance signoff_dir handoff_dir]
if {![string is double -strict $tolerance] || $handoff_dir eq "" || ![llength $runs]} {
    puts "usage: tclsh port_timing_table.tcl TOLERANCE_PS SIGNOFF_DIR HANDOFF_DIR MODE_CORNER..."
    exit 1
}

proc slacks {file} {
    if {![file exists $file]} {
        puts "FAIL $file does not exist"
        exit 1
    }
    set handle [open $file]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    set found {}
    foreach line $lines {
        lassign [split $line \t] group side slack
        if {[llength [split $line \t]] != 3 || $side ni {max min}
            || !([string is double -strict $slack] || $slack eq "none")} {
            puts "FAIL unreadable line in $file: $line"
            exit 1
        }
        dict set found $group $side $slack
    }
    if {![dict size $found]} {
        puts "FAIL $file holds no slack"
        exit 1
    }
    return $found
}

set format "%-10s %-6s %-10s %9s %9s %9s %9s %7s  %s"
puts [format $format mode corner group "setup" "" "hold" "" "" ""]
puts [format $format "" "" "" sign-off hand-off sign-off hand-off "diff" result]
set failed 0
foreach run $runs {
    set corner [lindex [split $run _] end]
    set mode   [join [lrange [split $run _] 0 end-1] _]
    set signoff [slacks [file join $signoff_dir $run.tsv]]
    set handoff [slacks [file join $handoff_dir $run.tsv]]
    if {[lsort [dict keys $signoff]] ne [lsort [dict keys $handoff]]} {
        puts "FAIL $run: the port groups differ between the two runs"
        exit 1
    }
    dict for {group sides} $signoff {
        set row {}
        set diff 0.0
        set result ok
        foreach side {max min} {
            set wanted [dict get $sides $side]
            set got    [dict get $handoff $group $side]
            lappend row $wanted $got
            # Every group has timed paths in both modes, so a group without
            # one means a port that the SDC missed.
            if {$wanted eq "none" || $got eq "none"} {
                set result FAIL
                continue
            }
            set diff [expr {abs($got - $wanted) > abs($diff) ? $got - $wanted : $diff}]
        }
        if {abs($diff) > $tolerance} { set result FAIL }
        if {$result eq "FAIL"} { incr failed }
        puts [format $format $mode $corner $group {*}$row [format %.2f $diff] $result]
    }
}
puts ""
if {$failed} {
    puts "FAIL $failed port groups differ from sign-off by more than $tolerance ps or have no timed path"
    exit 1
}
puts "PASS every port group within $tolerance ps of sign-off"
