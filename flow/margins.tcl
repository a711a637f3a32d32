# ============================================================================
# margins.tcl : repair margins of the tree and global route stages
# ============================================================================

# The floorplan stage sizes with the stock margins of config.mk. The tree
# and global route stages repair to these, which cover the gap between the
# flow's parasitics and the sign-off extraction.
set ::env(SETUP_SLACK_MARGIN) $::env(MARAPI_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN)  $::env(MARAPI_HOLD_MARGIN)
# repair_design keeps slew and capacitance this share (percent) below the
# limits, for the gap between the estimates and the extraction.
set ::env(SLEW_MARGIN) $::env(MARAPI_SLEW_MARGIN)
set ::env(CAP_MARGIN)  $::env(MARAPI_CAP_MARGIN)
puts "repair margins: slew $::env(SLEW_MARGIN)%, capacitance $::env(CAP_MARGIN)%"
puts "repair margins: setup $::env(SETUP_SLACK_MARGIN) ps, hold $::env(HOLD_SLACK_MARGIN) ps"
