# ============================================================================
# marapi_ec_func.sdc : functional mode
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk_core -period 976.5625 [get_ports clk_core]
create_clock -name clk_cfg  -period 4000     [get_ports clk_cfg]

set_clock_uncertainty -setup 30  [get_clocks clk_core]
set_clock_uncertainty -setup 120 [get_clocks clk_cfg]
set_clock_uncertainty -hold  8   [get_clocks {clk_core clk_cfg}]

# ---------------------------------------------------------------- mode
# The flow sets MARAPI_SCAN_EN_FREE and leaves scan_en unset, so that the
# shift paths get hold repair together with the functional ones, and the
# enable's tree is built to its scan shift budget (scan enable, below).
set scan_en_free [expr {[info exists ::env(MARAPI_SCAN_EN_FREE)] && $::env(MARAPI_SCAN_EN_FREE)}]
if {!$scan_en_free} {
    # Scan shift is off in functional mode.
    set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------- boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the OCV derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# ---------------------------------------------------------------- clk_core and clk_cfg crossings
# The clocks are asynchronous. Every crossing enters a synchroniser or is held
# data qualified by one. Each path is bounded to one core period, which keeps
# the skew of a held bus well inside the handshake's three-stage settling time.

# Status, acknowledges and host read data into the register port.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg] 976.5625
# Asynchronous clocks have no hold relation on these paths.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# Control values, tap commands and their toggles into the core.
set_max_delay -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core] 976.5625
# Asynchronous clocks have no hold relation on these paths.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# ---------------------------------------------------------------- raw resets
# The raw resets are asynchronous inputs that reach only the reset
# synchronisers of both domains. Assertion is bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}] 976.5625
# Release is synchronised inside, so the raw reset has no hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# ---------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside  [at_mean_arrival clk_cfg]

proc marapi_port_budget {outside delay inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# receive bins, west
marapi_port_budget $core_outside 390 \
    [get_ports {rx_tdata[*] rx_tuser[*] rx_tvalid}] [get_ports rx_tready]

# transmit reference, north
marapi_port_budget $core_outside 530 \
    [get_ports {tx_tdata[*] tx_tuser tx_tvalid}] [get_ports tx_tready]

# cancelled bins, east
marapi_port_budget $core_outside 440 \
    [get_ports out_tready] [get_ports {out_tdata[*] out_tuser[*] out_tvalid}]

# register port, south
marapi_port_budget $cfg_outside 1600 \
    [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}] [get_ports {cfg_ack cfg_rdata[*]}]

# scan, south: chains 0 to 7 on clk_core, chain 8 on clk_cfg
marapi_port_budget $core_outside 390 \
    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}] \
    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
marapi_port_budget $cfg_outside 390 [get_ports {scan_in[8]}] [get_ports {scan_out[8]}]

# scan enable
# The enable changes only in scan shift, where it has 2.0 ns of the 5 ns
# period at both clocks. The flow times it at the functional periods, so
# its late input delay there is 2.0 ns less the difference of the periods,
# which leaves the enable's tree the same time as in scan shift.
if {$scan_en_free} {
    set scan_en_core [expr {2000 - (5000 - 976.5625)}]
    set scan_en_cfg  [expr {2000 - (5000 - 4000)}]
} else {
    set scan_en_core 390
    set scan_en_cfg  390
}
set_input_delay {*}$core_outside -max $scan_en_core [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$cfg_outside  -max $scan_en_cfg -add_delay [get_ports scan_en]
set_input_delay {*}$cfg_outside  -min 0 -add_delay [get_ports scan_en]

# The enable is timed to each domain from that domain's own edge. Its
# arrival against the other clock's edge is not a crossing, and would
# otherwise fall under the one-period bound of the crossings above.
if {$scan_en_free} {
    set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_cfg]
    set_false_path -from [get_clocks clk_cfg] -through [get_ports scan_en] -to [get_clocks clk_core]
}
