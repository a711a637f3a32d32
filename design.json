{
  "top": "marapi_ec",
  "files": [
    "build/src/rtl/marapi_sync.sv",
    "build/src/rtl/marapi_reset_sync.sv",
    "build/src/rtl/marapi_clock_gate.sv",
    "build/src/rtl/marapi_sram.sv",
    "build/src/rtl/marapi_stall_ctrl.sv",
    "build/src/rtl/marapi_reg_port.sv",
    "build/src/rtl/marapi_bin_sequencer.sv",
    "build/src/rtl/marapi_hist_writer.sv",
    "build/src/rtl/marapi_hist_reader.sv",
    "build/src/rtl/marapi_tap_scheduler.sv",
    "build/src/rtl/marapi_echo_filter.sv",
    "build/src/rtl/marapi_tap_updater.sv",
    "build/src/rtl/marapi_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.9765625, "target_ns": 0.9765625},
    {"port": "clk_cfg", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {"top": "marapi_ec_tb", "files": ["build/src/tb/marapi_ec_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 10,
            "plusargs": ["+test=workload",
                         "+test=stall_pulse +seed=1",
                         "+test=stall_long +seed=2",
                         "+test=stall_mixed +seed=10",
                         "+test=arith +seed=3",
                         "+test=host +seed=4",
                         "+test=framing +seed=5",
                         "+test=control +seed=6",
                         "+test=reset_traffic +seed=7",
                         "+test=reset_min_alone +seed=8",
                         "+test=reset_min_both +seed=9",
                         "+test=stress +seed=11"]},
  "spec": "doc/specification.rst",
  "model": "model/marapi_model.py",
  "macros": ["fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/marapi_ec_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
