# ============================================================================
# freeze_edit.tcl : adaptation freeze as a netlist edit
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MARAPI_FREEZE_INPUT).odb $::env(MARAPI_FREEZE_INPUT).sdc

set block [ord::get_db_block]
set db [ord::get_db]

# ---------------------------------------------------------------- start state
# Every instance by master and place, and every signal net by its pins, so
# that the changed nets can be listed once the edit is placed.
proc freeze_net_key {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

proc freeze_signal {net} {
    return [expr {[$net getSigType] ni {POWER GROUND}}]
}

set nets_before [dict create]
foreach net [$block getNets] {
    if {[freeze_signal $net]} { dict set nets_before [$net getName] [freeze_net_key $net] }
}
set insts_before [dict create]
foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The routed block's global routes, before any edit, so that the
# incremental route at the end follows only the nets that the edit changes.
remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------- queries
# Registers keep their RTL names, with the suffix that synthesis gives
# them. Every query must find exactly one object.
proc register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set plain [string map {\\ {}} [$inst getName]]
        if {[string first "$name\$_" $plain] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "freeze: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc net {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$::block findNet $candidate]
        if {$net ne "NULL"} { return $net }
    }
    error "freeze: no net $name"
}

# A port's net after the buffer that the flow put on it: new logic never
# hangs on a port itself.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "freeze: no port $name" }
    set buffers {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend buffers [$iterm getInst]
        }
    }
    if {[llength $buffers] != 1} { error "freeze: port $name drives [llength $buffers] buffers" }
    return [[[lindex $buffers 0] getFirstOutput] getNet]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "freeze: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The cell that drives a pin, through buffers the repair inserted.
proc logic_driver {inst pin} {
    set net [pin_net $inst $pin]
    while 1 {
        set cell [driver $net]
        if {$cell eq ""} { error "freeze: [$net getName] has no driver" }
        if {![string match BUF* [[$cell getMaster] getName]]} { return $cell }
        set net [pin_net $cell A]
    }
}

proc expect_master {inst pattern} {
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master]} {
        error "freeze: [$inst getName] is $master, expected $pattern"
    }
}

# ---------------------------------------------------------------- edit
# New cells carry the prefix freeze_ and sit in the hierarchy of the unit
# they belong to, so the sign-off reports and the frozen check name them.
set added {}
proc cell {name master args} {
    set lib_master [$::db findMaster $master]
    if {$lib_master eq "NULL"} { error "freeze: no master $master" }
    set inst [odb::dbInst_create $::block $lib_master $name]
    if {$inst eq "NULL"} { error "freeze: could not create $name" }
    lappend ::added $inst
    foreach {pin net} $args { connect $inst $pin $net }
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "freeze: could not create net $name" }
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "freeze: [$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# Output net of a new cell, named after the cell.
proc out {inst} {
    set name "[$inst getName]_y"
    set net [new_net $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net; return $net }
    }
    error "freeze: [$inst getName] has no output"
}

set low  _ASAP7_75t_R
set flop SDFHx1_ASAP7_75t_L

# ---------------------------------------------------------------- register port, clk_cfg
set control_enable [register u_reg_port/control_enable]
set msg_freeze     [register u_reg_port/msg_data\[17\]]
set core_up_q      [register u_reg_port/core_up_q]
set cfg_ack        [register u_reg_port/cfg_ack]
set waiting        [register u_reg_port/waiting]
set waiting_host   [register u_reg_port/waiting_host]
set reload         [register u_reg_port/reload]
set request_toggle [register u_reg_port/request_toggle]

# The stored enable's next state is OA211(value, hold, NAND(QN, hold),
# reset): hold is high unless a load message is answered. The stored
# freeze takes the same form, with the clear on a core reset added to the
# reset term.
set enable_next [logic_driver $control_enable D]
expect_master $enable_next OA211*
set cfg_hold  [pin_net $enable_next A2]
set cfg_reset [pin_net $enable_next C]
set core_up   [net u_reg_port/core_up]
set response_sync [net u_reg_port/response_sync]

set freeze_flop [cell u_reg_port/control_freeze\$_SDFFE_PP0P_ $flop]
set freeze_qn [new_net u_reg_port/freeze_control_qn]
connect $freeze_flop QN $freeze_qn
set freeze_q [out [cell u_reg_port/freeze_control_q INVx1$low A $freeze_qn]]

set msg_freeze_q [out [cell u_reg_port/freeze_msg_q INVx1$low A [pin_net $msg_freeze QN]]]
set freeze_keep [out [cell u_reg_port/freeze_keep OA21x2$low \
    A1 [pin_net $core_up_q QN] A2 $core_up B $cfg_reset]]
set freeze_held [out [cell u_reg_port/freeze_held NAND2x1$low A $freeze_qn B $cfg_hold]]
connect $freeze_flop D [out [cell u_reg_port/freeze_next OA211x2$low \
    A1 $msg_freeze_q A2 $cfg_hold B $freeze_held C $freeze_keep]]

# Address decode of ID (0x000), CONTROL (0x001) and STEP or NBINS (0x002,
# 0x003).
set address_high [out [cell u_reg_port/freeze_address_high OR2x2$low \
    A [out [cell u_reg_port/freeze_address_upper OR4x1$low \
        A [port_net cfg_addr[9]] B [port_net cfg_addr[8]] C [port_net cfg_addr[7]] D [port_net cfg_addr[6]]]] \
    B [out [cell u_reg_port/freeze_address_lower OR4x1$low \
        A [port_net cfg_addr[5]] B [port_net cfg_addr[4]] C [port_net cfg_addr[3]] D [port_net cfg_addr[2]]]]]]
set address_0_n [out [cell u_reg_port/freeze_address_0_n INVx1$low A [port_net cfg_addr[0]]]]
set address_1_n [out [cell u_reg_port/freeze_address_1_n INVx1$low A [port_net cfg_addr[1]]]]
set is_id      [out [cell u_reg_port/freeze_is_id NOR3x1$low \
    A $address_high B [port_net cfg_addr[1]] C [port_net cfg_addr[0]]]]
set is_control [out [cell u_reg_port/freeze_is_control NOR3x1$low \
    A $address_high B [port_net cfg_addr[1]] C $address_0_n]]
set is_load    [out [cell u_reg_port/freeze_is_step_nbins NOR2x1$low A $address_high B $address_1_n]]

# A new host request: cfg_req, no acknowledge this cycle, nothing waiting
# and no reload due.
set host_new [out [cell u_reg_port/freeze_host_new AND4x1$low \
    A [port_net cfg_req] B [pin_net $cfg_ack QN] C [pin_net $waiting_host QN] D [pin_net $reload QN]]]

# The channel is idle: the core is up, nothing waits and the toggles agree.
set toggles_equal [out [cell u_reg_port/freeze_toggles_equal XOR2x2$low \
    A [pin_net $request_toggle QN] B $response_sync]]
set channel_idle [out [cell u_reg_port/freeze_channel_idle AND3x1$low \
    A [pin_net $waiting QN] B $core_up C $toggles_equal]]

# Payload bit 17 of a launched load: cfg_wdata[1] on a CONTROL write, the
# stored freeze on a STEP or NBINS write and on the reload. The other
# message kinds keep the bit as it was.
set host_write [out [cell u_reg_port/freeze_host_write AND2x2$low A $host_new B [port_net cfg_we]]]
set write_control [out [cell u_reg_port/freeze_write_control AND3x1$low \
    A $host_write B $is_control C [port_net cfg_wdata[1]]]]
set write_load [out [cell u_reg_port/freeze_write_load AND3x1$low \
    A $host_write B $is_load C $freeze_q]]
set reload_load [out [cell u_reg_port/freeze_reload NOR2x1$low A [pin_net $reload QN] B $freeze_qn]]
set launch_freeze [out [cell u_reg_port/freeze_launch AND2x2$low \
    A $channel_idle \
    B [out [cell u_reg_port/freeze_launch_any OR3x1$low A $write_control B $write_load C $reload_load]]]]
set msg_next [pin_net $msg_freeze D]
set msg_next_new [out [cell u_reg_port/freeze_msg_next OR2x2$low A $msg_next B $launch_freeze]]
connect $msg_freeze D [out [cell u_reg_port/freeze_msg_hold BUFx2$low A $msg_next_new]]

# Read data. A local read is a new request that is no write, out of reset.
# CONTROL reads FREEZE in bit 1, and ID's version field moves from 0x01 to
# 0x02 (bit 8 clear, bit 9 set).
set we_n [out [cell u_reg_port/freeze_we_n INVx1$low A [port_net cfg_we]]]
set local_read [out [cell u_reg_port/freeze_local_read AND3x1$low A $host_new B $we_n C $cfg_reset]]
set read_id [out [cell u_reg_port/freeze_read_id AND2x2$low A $local_read B $is_id]]
set read_id_n [out [cell u_reg_port/freeze_read_id_n NAND2x1$low A $local_read B $is_id]]
set read_freeze [out [cell u_reg_port/freeze_read_control AND3x1$low \
    A $local_read B $is_control C $freeze_q]]

set rdata1 [register u_reg_port/cfg_rdata\[1\]]
set rdata8 [register u_reg_port/cfg_rdata\[8\]]
set rdata9 [register u_reg_port/cfg_rdata\[9\]]
set rdata1_next [pin_net $rdata1 D]
set rdata8_next [pin_net $rdata8 D]
set rdata9_next [pin_net $rdata9 D]
set rdata1_new [out [cell u_reg_port/freeze_rdata1_next OR2x2$low A $rdata1_next B $read_freeze]]
set rdata8_new [out [cell u_reg_port/freeze_rdata8_next AND2x2$low A $rdata8_next B $read_id_n]]
set rdata9_new [out [cell u_reg_port/freeze_rdata9_next OR2x2$low A $rdata9_next B $read_id]]

# The new decode is shorter than the read multiplexer it joins: on the
# placed edit, with its nets not yet routed, the hold slack at FF from
# cfg_addr[0] to cfg_rdata[8] was +0.2 ps. A buffer ahead of each D pin
# that the edit drives from the ports holds those paths off.
connect $rdata1 D [out [cell u_reg_port/freeze_rdata1_hold BUFx2$low A $rdata1_new]]
connect $rdata8 D [out [cell u_reg_port/freeze_rdata8_hold BUFx2$low A $rdata8_new]]
connect $rdata9 D [out [cell u_reg_port/freeze_rdata9_hold BUFx2$low A $rdata9_new]]

# ---------------------------------------------------------------- register port, clk_core
# ctrl_freeze is loaded with ctrl_enable, from payload bit 17.
set ctrl_enable [register u_reg_port/ctrl_enable]
set core_freeze [register u_reg_port/core_data\[17\]]
set ctrl_next [logic_driver $ctrl_enable D]
expect_master $ctrl_next OA211*
set core_hold  [pin_net $ctrl_next A2]
set core_reset [pin_net $ctrl_next C]

set ctrl_flop [cell u_reg_port/ctrl_freeze\$_SDFFE_PN0P_ $flop]
set ctrl_qn [new_net u_reg_port/freeze_ctrl_qn]
connect $ctrl_flop QN $ctrl_qn
set core_freeze_q [out [cell u_reg_port/freeze_core_q INVx1$low A [pin_net $core_freeze QN]]]
set ctrl_held [out [cell u_reg_port/freeze_ctrl_held NAND2x1$low A $ctrl_qn B $core_hold]]
connect $ctrl_flop D [out [cell u_reg_port/freeze_ctrl_next OA211x2$low \
    A1 $core_freeze_q A2 $core_hold B $ctrl_held C $core_reset]]

# ---------------------------------------------------------------- bin sequencer
# The start bin's train bit (entry_user[0][1], QN) feeds the start term of
# s1_train through one input of its driver, and the load of current_train
# through s1_user[1]. Both take it gated by the freeze. The copy on
# s1_user[1] to the filter, which becomes out_tuser, is left alone.
set entry_train [register u_bin_sequencer/entry_user\[0\]\[1\]]
set train_start_n [net s1_user[1]]
set current_train [register u_bin_sequencer/current_train]

set train_driver [driver [net s1_train]]
expect_master $train_driver INV*
set train_term [logic_driver $train_driver A]
set train_pin ""
foreach iterm [$train_term getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set source [driver [$iterm getNet]]
    while {$source ne "" && [string match BUF* [[$source getMaster] getName]]} {
        set source [driver [pin_net $source A]]
    }
    if {$source eq $entry_train} { lappend train_pin [[$iterm getMTerm] getName] }
}
if {[llength $train_pin] != 1} {
    error "freeze: [$train_term getName] reads entry_user\[0\]\[1\] on [llength $train_pin] pins"
}

set load_next [logic_driver $current_train D]
expect_master $load_next OA211*
if {[pin_net $load_next A1] ne [net s1_user[1]]} {
    error "freeze: current_train is not loaded from s1_user\[1\]"
}

# QN of the start bit, or the freeze: the start term's input is active low.
set gated_n [out [cell u_bin_sequencer/freeze_train_start_n NAND2x1$low \
    A [net s1_user[1]] B $ctrl_qn]]
connect $train_term [lindex $train_pin 0] $gated_n
set gated [out [cell u_bin_sequencer/freeze_train_start AND2x2$low \
    A [net s1_user[1]] B $ctrl_qn]]
connect $load_next A1 $gated

puts "freeze edit: [llength $added] cells added"

# ---------------------------------------------------------------- placement
# Each new cell starts at the mean of the cells it connects to, nets of more
# than 16 pins (clock, reset, scan enable) aside, and the new cells that
# reach only other new cells start at the mean of those. Every start cell
# is locked, so legalisation moves the new cells alone, into the sites that
# the fillers left.
proc neighbours {inst placed} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![freeze_signal $net]} continue
        if {[llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![dict exists $placed [$cell getName]]} continue
            lappend points [dict get $placed [$cell getName]]
        }
    }
    return $points
}

set placed [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $insts_before [$inst getName]]} {
        dict set placed [$inst getName] [$inst getLocation]
    }
}
# The new flip-flops and their next-state gates start at the next-state
# gate of the register they copy, which shares their load and reset nets.
# On the first trial, placed by the mean alone, ctrl_freeze landed by the
# tap scheduler; the load net of ctrl_enable then reached it over a long
# wire, and the routed edit missed setup at SS by 101 ps into its D pin.
set anchors [list \
    $enable_next [list [$freeze_flop getName] u_reg_port/freeze_next u_reg_port/freeze_held \
                       u_reg_port/freeze_keep u_reg_port/freeze_control_q] \
    $ctrl_next   [list [$ctrl_flop getName] u_reg_port/freeze_ctrl_next u_reg_port/freeze_ctrl_held]]
set anchored {}
foreach {model group} $anchors {
    foreach name $group {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "freeze: no cell $name to anchor" }
        $inst setLocation {*}[$model getLocation]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] [$model getLocation]
        lappend anchored $inst
    }
}
set waiting_cells {}
foreach inst $added {
    if {$inst ni $anchored} { lappend waiting_cells $inst }
}
for {set pass 0} {$pass < 8 && [llength $waiting_cells]} {incr pass} {
    set later {}
    set found {}
    foreach inst $waiting_cells {
        set points [neighbours $inst $placed]
        if {![llength $points]} { lappend later $inst; continue }
        set x 0
        set y 0
        foreach point $points { incr x [lindex $point 0]; incr y [lindex $point 1] }
        dict set found [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    dict for {name point} $found {
        set inst [$block findInst $name]
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
        dict set placed $name $point
    }
    set waiting_cells $later
}
if {[llength $waiting_cells]} {
    error "freeze: no place found for [lmap inst $waiting_cells {$inst getName}]"
}

set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $insts_before [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# ---------------------------------------------------------------- clock
# Each new flip-flop takes the clock leaf of the nearest flip-flop on the
# same tree as the register it copies (control_enable, ctrl_enable), so it
# is clocked as its neighbours are: clk_cfg's tree, and clk_core's
# ungated register tree.
proc clock_source {net} {
    while 1 {
        set cell [driver $net]
        if {$cell eq "" || ![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} { return $net }
        set net [pin_net $cell A]
    }
}

proc clock_leaf {inst model} {
    set root [clock_source [pin_net $model CLK]]
    set best ""
    foreach other [$::block getInsts] {
        if {$other eq $inst || ![regexp {^(SDF|DFF)} [[$other getMaster] getName]]} continue
        set clock [[$other findITerm CLK] getNet]
        if {$clock eq "NULL"} continue
        set gap [distance $inst $other]
        if {$best ne "" && $gap >= [lindex $best 0]} continue
        if {[clock_source $clock] ne $root} continue
        set best [list $gap $other $clock]
    }
    lassign $best gap other clock
    connect $inst CLK $clock
    puts "freeze clock: [$inst getName] on [$clock getName], the leaf of [$other getName], [format %.2f [expr {$gap / 1000.0}]] um away"
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

clock_leaf $ctrl_flop $ctrl_enable
clock_leaf $freeze_flop $control_enable

# ---------------------------------------------------------------- scan
# Chains by tracing scan_in through buffers and SI pins. Each new flop
# joins the link of its chain that starts nearest to it: the next SI (or
# scan_out) moves to the new flop's QN, and the new flop's SI takes the net
# that it left, with any hold buffers on it.
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $net] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $iterm $net]
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    if {[llength $found] != 1} { error "freeze: a scan link has [llength $found] loads" }
    return [lindex $found 0]
}

proc chain_links {chain} {
    set links {}
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set previous ""
    while 1 {
        lassign [scan_loads $net] kind load load_net
        lappend links [list $previous $kind $load $load_net]
        if {$kind eq "port"} break
        set previous [$load getInst]
        set net [pin_net $previous QN]
    }
    return $links
}

proc join_chain {inst chains} {
    set best ""
    foreach chain $chains {
        foreach link [chain_links $chain] {
            lassign $link previous kind load load_net
            if {$previous eq ""} continue
            set gap [distance $inst $previous]
            if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $chain $previous $kind $load $load_net] }
        }
    }
    lassign $best gap chain previous kind load load_net
    connect $inst SE [pin_net $previous SE]
    connect $inst SI $load_net
    if {$kind eq "flop"} {
        $load disconnect
        $load connect [pin_net $inst QN]
        set next [[$load getInst] getName]
    } else {
        $load disconnect
        $load connect [pin_net $inst QN]
        set next [$load getName]
    }
    puts "freeze scan: [$inst getName] on chain $chain after [$previous getName], before $next, [format %.2f [expr {$gap / 1000.0}]] um away"
}

# Chains 0 to 7 hold 1,025 or 1,026 flip-flops; 0 and 4 hold 1,025, so the
# new clk_core flip-flop goes on one of them to keep the clk_core chains
# within one of each other. Chain 8 is the clk_cfg chain.
join_chain $ctrl_flop {0 4}
join_chain $freeze_flop {8}

# ---------------------------------------------------------------- repair
# The edit loads nets of the start design. On the first trial those loads
# took 39 pins of the register port over the 320 ps slew limit after
# routing (up to 651 ps, on the hold term of control_enable and the QN of
# reload). repair_design works on the nets that the edit changed: every
# other net is dont_touch, so only the changed nets get buffers, and a
# start cell can only take a twin of its own footprint (a threshold
# voltage swap). The margins are the flow's own.
proc changed_nets {} {
    set changed {}
    foreach net [$::block getNets] {
        if {![freeze_signal $net]} continue
        set name [$net getName]
        if {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne [freeze_net_key $net]} {
            lappend changed $net
        }
    }
    return $changed
}

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set repair_nets [changed_nets]
foreach net [$block getNets] { $net setDoNotTouch 1 }
foreach net $repair_nets { $net setDoNotTouch 0 }
repair_design -slew_margin $::env(MARAPI_SLEW_MARGIN) -cap_margin $::env(MARAPI_CAP_MARGIN) -match_cell_footprint
foreach net [$block getNets] { $net setDoNotTouch 0 }

# Each new flip-flop joins its chain behind a flip-flop on another clock
# leaf, so the scan link can be short of hold at FF: on placement estimates
# the link into ctrl_freeze read -16.7 ps. Buffers go ahead of its SI pin
# until the link reads the hold step's target.
proc hold_slack {pin} {
    set path [lindex [find_timing_paths -path_delay min -to $pin -scenes fast -group_path_count 1 -endpoint_path_count 1] 0]
    return [get_property $path slack]
}
foreach flop [list $ctrl_flop $freeze_flop] {
    set pin [get_pins [$flop getName]/SI]
    for {set step 0} {$step < 4} {incr step} {
        estimate_parasitics -placement
        set slack [hold_slack $pin]
        if {$slack >= $::env(MARAPI_ECO_HOLD_TARGET)} break
        set name "[file dirname [$flop getName]]/freeze_scan_hold_[string map {\$ _} [file tail [$flop getName]]]_$step"
        set buffer [cell $name BUFx2$low A [pin_net $flop SI]]
        connect $flop SI [out $buffer]
        $buffer setLocation {*}[$flop getLocation]
        $buffer setPlacementStatus PLACED
        puts [format "freeze repair: hold %.1f ps at %s SI, buffer %s added" $slack [$flop getName] $name]
    }
}

# Repair buffers take the edit's prefix, so that the reports name them.
set repaired 0
foreach inst [$block getInsts] {
    if {[dict exists $insts_before [$inst getName]] || $inst in $added} continue
    $inst rename "freeze_repair_$repaired"
    lappend added $inst
    incr repaired
}
puts "freeze repair: [llength $repair_nets] changed nets, $repaired buffers added"
report_check_types -max_slew -max_capacitance -violators

# Timing through the edit on placement estimates, for the record; the
# routed edit is timed on its extraction by freeze_check.tcl.
estimate_parasitics -placement
set pins {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
            lappend pins [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
        }
    }
}
foreach scene [sta::scenes] {
    foreach {delay kind} {max setup min hold} {
        set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -through $pins \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
        puts [format "freeze repair: %s %s through the edit %.1f ps at %s" $scene $kind \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $insts_before [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

global_connect
check_placement -verbose

# ---------------------------------------------------------------- changed nets
set changed_insts 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq $now} continue
    incr changed_insts
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [freeze_signal $net]} { dict set touched [$net getName] 1 }
    }
}
foreach net [$block getNets] {
    if {![freeze_signal $net]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [freeze_net_key $net]} {
        dict set touched $name 1
    }
}
set moved 0
dict for {name before} $insts_before {
    # Fillers (and the decaps among them) are placed again after routing.
    if {[string match FILLER_* $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "freeze: start cell $name was removed" }
    if {[lrange $before 1 2] ne [$inst getLocation]} { incr moved }
}
if {$moved} { error "freeze: $moved start cells moved" }

foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set file [open $::env(RESULTS_DIR)/7_1_freeze_nets.txt w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file
puts "freeze edit: $changed_insts instances added, [dict size $touched] nets to route again, no start cell moved"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_freeze.rpt
write_guides $::env(RESULTS_DIR)/7_1_freeze.guide

orfs_write_db $::env(RESULTS_DIR)/7_1_freeze_edit.odb
orfs_write_sdc $::env(RESULTS_DIR)/7_1_freeze_edit.sdc
