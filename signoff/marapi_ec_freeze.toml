# ============================================================================
# marapi_ec_freeze.toml: sign-off of the adaptation freeze ECO
# ============================================================================

include = "signoff/marapi_ec.limits.toml"
# The patched copy that make freeze-source builds from eco/freeze/.
design = "build/freeze/src/design.json"
patience = 4

# stage = "7_1_freeze_edit" proves the unrouted edit before routing.
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/marapi_ec/freeze/1_2_yosys.v"
odb   = "build/flow/results/asap7/marapi_ec/freeze/$stage.odb"
gds   = "build/flow/results/asap7/marapi_ec/freeze/6_final.gds"

# ---------------------------------------------------------------- frozen
[frozen]
start  = "build/flow/results/asap7/marapi_ec/eco/6_final.odb"
keep   = ["pins", "pin_order", "outline", "placement"]
reason = """The start is release 1.1's final database. The ECO adds logic, so the netlist, logic and clock tree differ by design: two new flip-flops join the clock tree and their chains, and the cells of the edit join the netlist. Base layers change where the new cells stand and where the router moves wires. Fillers, decaps among them, are removed before the new cells are legalised and placed again after routing; the placement check finds no filler change to except (run r17)."""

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
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.release_n", "u_core_reset_sync.rst_out_n", "u_reg_port.u_core_reset_to_cfg.stage"]
reason = "core reset pin into its own reset synchroniser and into the clk_cfg synchroniser that clears the register port's end of the crossing"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_cfg_n"]
to     = ["u_reg_port.u_cfg_reset_sync.release_n", "u_reg_port.u_cfg_reset_sync.rst_out_n", "u_reg_port.u_cfg_reset_to_core.stage"]
reason = "configuration reset pin into its own reset synchroniser and into the clk_core synchroniser that clears the core's end of the crossing"

# ---------------------------------------------------------------- ECO goals
# From the estimate of runs/r17_freeze.rst, section 1: the edit's 38 cells
# and up to 10 for repair, no start cell moved, and the edit's 76 nets with
# room for neighbours that the router moves.
[[goal]]
figure = "cells_added"
max = 48

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150

# ---------------------------------------------------------------- faults
# Each breaks the patched copy, so the bench's FREEZE tests are seen to fail.
[[fault]]
name  = "freeze_gate_dropped"
patch = "eco/freeze/faults/freeze_gate_dropped.patch"
fails = "bench:run/test=control,seed=6,cases=cases"

[[fault]]
name  = "freeze_per_bin"
patch = "eco/freeze/faults/freeze_per_bin.patch"
fails = "bench:run/test=control,seed=6,cases=cases"

[[fault]]
name  = "step_write_clears_freeze"
patch = "eco/freeze/faults/step_write_clears_freeze.patch"
fails = "bench:run/test=control,seed=6,cases=cases"

[[fault]]
name  = "nbins_write_clears_freeze"
patch = "eco/freeze/faults/nbins_write_clears_freeze.patch"
fails = "bench:run/test=control,seed=6,cases=cases"

[[fault]]
name  = "core_reset_keeps_freeze"
patch = "eco/freeze/faults/core_reset_keeps_freeze.patch"
fails = "bench:run/test=reset_traffic,seed=7,cases=cases"

[[fault]]
name  = "config_reset_keeps_freeze"
patch = "eco/freeze/faults/config_reset_keeps_freeze.patch"
fails = "bench:run/test=reset_traffic,seed=7,cases=cases"

[[fault]]
name  = "id_version_01"
patch = "eco/freeze/faults/id_version_01.patch"
fails = "bench:run/test=host,seed=4,cases=cases"

[[fault]]
name  = "freeze_blocks_host_write"
patch = "eco/freeze/faults/freeze_blocks_host_write.patch"
fails = "bench:run/test=host,seed=4,cases=cases"

[[fault]]
name  = "freeze_blocks_clear"
patch = "eco/freeze/faults/freeze_blocks_clear.patch"
fails = "bench:run/test=control,seed=6,cases=cases"


# ---------------------------------------------------------------- views
# make freeze-views writes them into build/freeze/views, and make
# freeze-views-update copies them into eco/freeze/views/ to be committed.
[[rebuilt]]
committed = "eco/freeze/views/marapi_ec.lef"
built     = "build/freeze/views/marapi_ec.lef"

[[rebuilt]]
committed = "eco/freeze/views/marapi_ec_*.lib"
built     = "build/freeze/views/marapi_ec_*.lib"
