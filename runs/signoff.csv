name,figure,value
marapi_ec,bench_bins_per_kcycle,1000
marapi_ec,bench_latency_cycles,6
marapi_ec,bench_stall_accept_bins,2
marapi_ec,bench_wait_latency_cycles,0
marapi_ec,cell_area_um2,8854.27
marapi_ec,core_area_um2,45781.3
marapi_ec,die_area_um2,47664.6
marapi_ec,excepted_endpoints,678
marapi_ec,exceptions,14
marapi_ec,hold_slack_ns,0.008873
marapi_ec,max_delays_ns,5.85656
marapi_ec,period_ns,0.976562
marapi_ec,power_mw,73.4463
marapi_ec,setup_slack_ns,0.027898
marapi_ec,synth_cells,58794
marapi_ec,timed_endpoints,45296
marapi_ec,wire_length_um,575841
marapi_ec_freeze,bench_bins_per_kcycle,1000
marapi_ec_freeze,bench_latency_cycles,6
marapi_ec_freeze,bench_stall_accept_bins,2
marapi_ec_freeze,cell_area_um2,8553.49
marapi_ec_freeze,core_area_um2,45781.3
marapi_ec_freeze,die_area_um2,47664.6
marapi_ec_freeze,excepted_endpoints,336
marapi_ec_freeze,exceptions,14
marapi_ec_freeze,hold_slack_ns,0.006608
marapi_ec_freeze,max_delays_ns,0.976562
marapi_ec_freeze,period_ns,0.976562
marapi_ec_freeze,power_mw,77.2383
marapi_ec_freeze,setup_slack_ns,0.009579
marapi_ec_freeze,synth_cells,52988
marapi_ec_freeze,timed_endpoints,36834
marapi_ec_freeze,wire_length_um,765596
