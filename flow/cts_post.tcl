# ============================================================================
# cts_post.tcl : SRAM clock pins and clock gates balanced, port budgets
#                against the built tree, then repair
# ============================================================================

source [file join [file dirname [file normalize [info script]]] clock_tree.tcl]

# ---------------------------------------------------------------- SRAM clock pins
marapi_cts_hang_srams clk_core $::env(MARAPI_CTS_SRAM_BUFFER)
marapi_cts_lift_sinks clk_core
marapi_cts_retime
marapi_cts_split_wide_leaves clk_core $::env(MARAPI_CTS_LEAF_SPAN)
marapi_cts_report clk_core "as built, SRAM clock pins hung, sinks lifted, wide leaves split"

# The register port's tree. On run r11 its leaf clknet_4_13__leaf_clk_cfg,
# whose driver stood 40 to 68 um from its seven registers (77.5 um in all),
# reached 63.7 ps of clock pin slew at TT. Its leaves are split and their
# drivers moved to their registers the same way; it has no clock gates and
# needs no balancing of its own.
marapi_cts_split_wide_leaves clk_cfg $::env(MARAPI_CTS_LEAF_SPAN)
marapi_cts_retime

# ---------------------------------------------------------------- clock gates
marapi_cts_balance clk_core $::env(MARAPI_CTS_DELAY_BUFFER) $::env(MARAPI_CTS_TOLERANCE) 6
marapi_cts_report clk_core "gates balanced"
marapi_cts_balance_leaves clk_core $::env(MARAPI_CTS_DELAY_BUFFER) $::env(MARAPI_CTS_TOLERANCE) 6
marapi_cts_report clk_core "leaves balanced"

# ---------------------------------------------------------------- scan chains
source [file join [file dirname [file normalize [info script]]] scan_restitch.tcl]
marapi_scan_restitch 9

# ---------------------------------------------------------------- port budgets
# The SDC counts the port budgets from the mean clock arrival, which exists
# only once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(MARAPI_SDC)
estimate_parasitics -placement

source [file join [file dirname [file normalize [info script]]] margins.tcl]

# The clones of the clock gates leave their enable nets long and weakly
# driven: on run r11 their slew at this stage was up to 1.3 ns, which the
# setup repair below read as clock gating misses. Slew and capacitance are
# repaired first.
repair_design_helper
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
