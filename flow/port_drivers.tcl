# ============================================================================
# port_drivers.tcl : output port drivers within the port load's tables
# ============================================================================
#
# The block's timing models give each output the delay tables of the cell
# that drives it, and a top level reads them at the port load of the SDC.
# A driver whose tables start above that load makes the top extrapolate.
# On run r18 the global placement's wire repair hung tx_tready on a
# BUFx16f (tables from 11.52 fF) against the 5 fF port load.

# Smallest load (F) in the cell's delay tables. The timer does not report
# table axes, so they are read from the cell's Liberty file.
proc marapi_first_load {cell} {
    global marapi_liberty_text
    set file [sta::liberty_cell_property $cell filename]
    if {![info exists marapi_liberty_text($file)]} {
        set marapi_liberty_text($file) [exec zcat -f $file]
    }
    set text $marapi_liberty_text($file)

    if {![regexp {capacitive_load_unit\s*\(\s*([0-9.eE+-]+)\s*,\s*(\w+)\s*\)} $text -> scale unit]} {
        error "port drivers: no capacitive_load_unit in $file"
    }
    set farads [dict get {ff 1e-15 pf 1e-12} [string tolower $unit]]

    set name [$cell name]
    if {![regexp -indices "\\n\\s*cell\\s*\\(\\s*\"?$name\"?\\s*\\)" $text found]} {
        error "port drivers: no cell $name in $file"
    }
    set start [lindex $found 1]
    if {[regexp -indices -start $start {\n\s*cell\s*\(} $text next]} {
        set end [lindex $next 0]
    } else {
        set end [string length $text]
    }
    set body [string range $text $start $end]

    set first ""
    foreach {match loads} [regexp -all -inline \
            {(?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{\s*index_1\s*\("[^"]*"\)\s*;\s*index_2\s*\("([^"]*)"\)} $body] {
        set load [expr {[lindex [split $loads ,] 0] * $scale * $farads}]
        if {$first eq "" || $load < $first} { set first $load }
    }
    if {$first eq ""} {
        error "port drivers: no delay table with a load index in $name ($file)"
    }
    return $first
}

# Output ports whose driver's tables start above the port load, each as
# {port instance first_load port_load}.
proc marapi_port_drivers_over {} {
    set block [ord::get_db_block]
    set over {}
    foreach port [get_ports -filter "direction == output"] {
        set name [get_full_name $port]
        set load [sta::port_ext_pin_cap $port max]
        foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
            set first [marapi_first_load $cell]
            if {$first > $load} {
                lappend over [list $name [$inst getName] $first $load]
            }
        }
    }
    return $over
}
