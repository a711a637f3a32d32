# ============================================================================
# marapi_ec_scan_shift.sdc : scan shift mode at 200 MHz
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_cfg  -period 5000 [get_ports clk_cfg]

set_clock_uncertainty -setup 30  [get_clocks clk_core]
set_clock_uncertainty -setup 120 [get_clocks clk_cfg]
set_clock_uncertainty -hold  8   [get_clocks {clk_core clk_cfg}]

# ---------------------------------------------------------------- mode
# scan_en is timed, not held. Its edges into and out of shift meet the
# scan flip-flops, the clock gates' test enables and the SRAM wrappers at
# the shift period, and the capture paths are timed at that period too.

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

marapi_port_budget $core_outside 2000 \
    [get_ports {rx_tdata[*] rx_tuser[*] rx_tvalid tx_tdata[*] tx_tuser tx_tvalid out_tready}] \
    [get_ports {rx_tready tx_tready out_tdata[*] out_tuser[*] out_tvalid}]
marapi_port_budget $cfg_outside 2000 \
    [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}] [get_ports {cfg_ack cfg_rdata[*]}]

# scan: chains 0 to 7 on clk_core, chain 8 on clk_cfg
marapi_port_budget $core_outside 2000 \
    [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}] \
    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
marapi_port_budget $cfg_outside 2000 [get_ports {scan_in[8]}] [get_ports {scan_out[8]}]

# The enable is given against clk_core. In scan shift both clocks run from
# the tester's edges, so its paths into the clk_cfg registers are bounded to
# the shift period less clk_cfg's uncertainty, in place of the one-period
# bound of the crossings above.
set_max_delay 4880 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_cfg]
