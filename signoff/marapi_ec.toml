# ============================================================================
# marapi_ec.toml: sign-off configuration of the flat hard macro
# ============================================================================

include = "signoff/marapi_ec.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/marapi_ec/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/marapi_ec/eco/6_final.odb"
gds   = "build/flow/results/asap7/marapi_ec/eco/6_final.gds"

[[macro]]
name = "fakeram7_256x256"

[[mode]]
name = "func"
sdc  = ["constraints/marapi_ec_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/marapi_ec_scan_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register field occupies these bits of the write data (interface specification, section 2.2)"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_toggle", "u_reg_port.response_toggle"]
stages = 3
reason = "request and response toggles of the register port handshake, three stages each"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.msg_kind", "u_reg_port.msg_data"]
to     = ["u_reg_port.core_kind", "u_reg_port.core_data"]
reason = "request payload held on clk_cfg while its toggle is outstanding, captured when the synchronised toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.response_data"]
to     = ["u_reg_port.cfg_rdata"]
reason = "response data held on clk_core while its toggle is outstanding, captured when the synchronised toggle changes"

[[crossing]]
scheme = "reset"
modes  = ["func", "scan_shift"]
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.release_n", "u_core_reset_sync.rst_out_n", "u_reg_port.u_core_reset_to_cfg.stage"]
reason = "core reset pin into its own reset synchroniser and into the clk_cfg synchroniser that clears the register port's end of the crossing"

[[crossing]]
scheme = "reset"
modes  = ["func", "scan_shift"]
from   = ["rst_cfg_n"]
to     = ["u_reg_port.u_cfg_reset_sync.release_n", "u_reg_port.u_cfg_reset_sync.rst_out_n", "u_reg_port.u_cfg_reset_to_core.stage"]
reason = "configuration reset pin into its own reset synchroniser and into the clk_core synchroniser that clears the core's end of the crossing"

# ---------------------------------------------------------------- faults
[[fault]]
name  = "rx_bubble_per_symbol"
patch = "tb/faults/rx_bubble_per_symbol.patch"
fails = "bench:run/test=workload"

[[fault]]
name  = "start_bin_held"
patch = "tb/faults/start_bin_held.patch"
fails = "bench:run/test=workload"

[[fault]]
name  = "freeze_gate_dropped"
patch = "tb/faults/freeze_gate_dropped.patch"
fails = "bench:run/test=control,seed=6"

[[fault]]
name  = "freeze_per_bin"
patch = "tb/faults/freeze_per_bin.patch"
fails = "bench:run/test=control,seed=6"

[[fault]]
name  = "step_write_clears_freeze"
patch = "tb/faults/step_write_clears_freeze.patch"
fails = "bench:run/test=control,seed=6"

[[fault]]
name  = "nbins_write_clears_freeze"
patch = "tb/faults/nbins_write_clears_freeze.patch"
fails = "bench:run/test=control,seed=6"

[[fault]]
name  = "core_reset_keeps_freeze"
patch = "tb/faults/core_reset_keeps_freeze.patch"
fails = "bench:run/test=reset_traffic,seed=7"

[[fault]]
name  = "config_reset_keeps_freeze"
patch = "tb/faults/config_reset_keeps_freeze.patch"
fails = "bench:run/test=reset_traffic,seed=7"

[[fault]]
name  = "id_version_01"
patch = "tb/faults/id_version_01.patch"
fails = "bench:run/test=host,seed=4"

[[fault]]
name  = "freeze_blocks_host_write"
patch = "tb/faults/freeze_blocks_host_write.patch"
fails = "bench:run/test=host,seed=4"

[[fault]]
name  = "freeze_blocks_clear"
patch = "tb/faults/freeze_blocks_clear.patch"
fails = "bench:run/test=control,seed=6"

# ---------------------------------------------------------------- views
# make views writes them into build/views, and make views-update copies them
# into views/ to be committed.
[[rebuilt]]
committed = "views/marapi_ec.lef"
built     = "build/views/marapi_ec.lef"

[[rebuilt]]
committed = "views/marapi_ec_*.lib"
built     = "build/views/marapi_ec_*.lib"
