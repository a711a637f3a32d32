# ============================================================================
# port_timing.tcl : worst port slack by group, one corner and mode
# ============================================================================

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
    return $::env($name)
}

set root       [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set kind       [setting MARAPI_PORT_KIND]
set mode       [setting MARAPI_PORT_MODE]
set corner     [setting MARAPI_PORT_CORNER]
set parasitics [setting MARAPI_VIEWS_PARASITICS]
set output     [setting MARAPI_PORT_SLACKS]
set work       [setting MARAPI_PORT_WORK]
set platform   [file join [setting FLOW_HOME] platforms asap7]
set spef       [file join $parasitics $corner.spef]

if {$kind ni {signoff handoff} || $mode ni {func scan_shift} || $corner ni {SS TT FF}} {
    puts "FAIL unknown kind $kind, mode $mode or corner $corner"
    exit 1
}
if {$kind eq "signoff"} {
    set design [setting MARAPI_VIEWS_LAYOUT]
    set sdc    [file join $root constraints marapi_ec_$mode.sdc]
} else {
    set design [setting MARAPI_VIEWS_NETLIST]
    set sdc    [setting MARAPI_PORT_SDC]
}
foreach input [list $design $sdc $spef] {
    if {![file exists $input]} {
        puts "FAIL $input does not exist"
        exit 1
    }
}
suppress_msg 1212

# ---------------------------------------------------------------- libraries
# The kit's clock gates pass no rising edge in OpenSTA once SE is held at 1,
# as it is in scan shift. A scratch copy of the sequential Liberty drops the
# condition of the falling-only arc, so the gated registers stay clocked.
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

# ---------------------------------------------------------------- design
# Sign-off reads its own copy of the layout in openroad, whose instance
# names the extraction follows. The hand-off is timed as a top would see
# it, from the gate netlist in sta.
if {$kind eq "signoff"} {
    read_db $design
} else {
    read_verilog $design
    link_design marapi_ec
}

# The layout's names follow the extraction's divider, while the netlist's
# flat names already hold it as an ordinary character.
proc load_parasitics {} {
    if {$::kind eq "signoff"} {
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::spef] 1]
        read_spef $::spef
        sta::set_path_divider /
    } else {
        read_spef $::spef
    }
}
load_parasitics

# ---------------------------------------------------------------- constraints
unset -nocomplain ::env(MARAPI_SCAN_EN_FREE)
set ::clock_tree_built 1
cd $root
read_sdc $sdc

# The hand-off SDC leaves the drivers to the top. The block's own boundary
# cell is set here, so that both sides time the same input transitions.
if {$kind eq "handoff"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# An SDC that asked for arrivals keeps stale loads until parasitics are
# read again.
load_parasitics

# ---------------------------------------------------------------- annotation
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
if {$bare} {
    puts "FAIL $bare loaded nets without parasitics"
    exit 1
}

# ---------------------------------------------------------------- groups
set groups {
    rx_in      from {rx_tdata[*] rx_tuser[*] rx_tvalid}
    rx_tready  to   {rx_tready}
    tx_in      from {tx_tdata[*] tx_tuser tx_tvalid}
    tx_tready  to   {tx_tready}
    out_tready from {out_tready}
    out_out    to   {out_tdata[*] out_tuser[*] out_tvalid}
    cfg_in     from {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}
    cfg_out    to   {cfg_ack cfg_rdata[*]}
    scan_in    from {scan_en scan_in[*]}
    scan_out   to   {scan_out[*]}
}

# ---------------------------------------------------------------- slacks
set file [open $output.new w]
foreach {group direction patterns} $groups {
    set ports [get_ports $patterns]
    foreach side {max min} {
        set worst none
        foreach end [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $end slack]
            if {$worst eq "none" || $slack < $worst} { set worst $slack }
        }
        if {$worst ne "none"} { set worst [format %.2f $worst] }
        puts $file [join [list $group $side $worst] \t]
        puts "$kind $mode $corner $group $side $worst"
    }
}
close $file
file rename -force $output.new $output
