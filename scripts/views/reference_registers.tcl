# ============================================================================
# reference_registers.tcl : port budget registers, one corner and mode
# ============================================================================

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
    return $::env($name)
}

set root       [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set mode       [setting MARAPI_VIEWS_MODE]
set layout     [setting MARAPI_VIEWS_LAYOUT]
set parasitics [setting MARAPI_VIEWS_PARASITICS]
set corner     [setting MARAPI_VIEWS_CORNER]
set output     [setting MARAPI_VIEWS_REFERENCES]
set work       [setting MARAPI_VIEWS_WORK]
set platform   [file join [setting FLOW_HOME] platforms asap7]
set sdc        [file join $root constraints marapi_ec_$mode.sdc]
set spef       [file join $parasitics $corner.spef]

foreach input [list $layout $sdc $spef] {
    if {![file exists $input]} {
        puts "FAIL $input does not exist"
        exit 1
    }
}
suppress_msg 1212

# ---------------------------------------------------------------- libraries
# The kit's clock gates pass no rising edge in OpenSTA once SE is held at 1,
# as it is in scan shift, and their registers would drop out of the mean.
# A scratch copy of the sequential Liberty drops the condition of the
# falling-only arc, so that every register is counted as in sign-off.
set nldm [file join $platform lib NLDM]
file mkdir [file join $work liberty]
foreach flavour {L R SL} {
    foreach {part stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        set library [file join $nldm asap7sc7p5t_${part}_${flavour}VT_${corner}_nldm_$stamp]
        if {$part eq "SEQ"} {
            set file [open $library]
            set text [read $file]
            close $file
            if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] == 0} {
                puts "FAIL no clock gate arc to open in [file tail $library]"
                exit 1
            }
            set library [file join $work liberty [file tail $library]]
            set file [open $library w]
            puts -nonewline $file $text
            close $file
        }
        read_liberty $library
    }
}
read_liberty [file join $nldm fakeram7_256x256.lib]

# The extraction names instances as the sign-off command's copy of the
# layout does, so that copy is read rather than the flow's database.
read_db $layout

# ---------------------------------------------------------------- parasitics
proc load_parasitics {} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::spef] 1]
    read_spef $::spef
    sta::set_path_divider /
}
load_parasitics

# ---------------------------------------------------------------- constraints
# The mode's SDC is read as sign-off reads it, without the flow's switch
# that times scan_en at the functional period.
unset -nocomplain ::env(MARAPI_SCAN_EN_FREE)
set ::clock_tree_built 1
cd $root
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
load_parasitics

# ---------------------------------------------------------------- registers
# The register that sign-off refers to at this corner, and the early and
# late clock arrival at every flip-flop of the clock. The budgets move with
# the late arrival in setup and the early one in hold, so the hand-off's
# register is chosen by both.
set file [open $output.new w]
foreach clock {clk_core clk_cfg} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        puts "FAIL no reference register for $clock"
        exit 1
    }
    set pin [get_full_name [lindex $words $at+1]]
    puts $file [join [list signoff $clock $pin] \t]
    puts "reference $mode $corner $clock $pin, mean arrival [format %.1f [mean_clock_arrival $clock]] ps"

    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property $pin lib_pin_name] ne "CLK"} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} continue
        puts $file [join [list arrival $clock [get_full_name $pin] $early $late] \t]
        incr count
    }
    if {$count == 0} {
        puts "FAIL no clocked flip-flop on $clock"
        exit 1
    }
}
close $file
file rename -force $output.new $output
