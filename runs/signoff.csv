name,figure,value
oneida_rfi,bench_cycles,79898
oneida_rfi,bench_cycles_per_sample,3.989
oneida_rfi,bench_line_latency_cycles,653
oneida_rfi,cell_area_um2,1.30581e+06
oneida_rfi,core_area_um2,4.49568e+06
oneida_rfi,die_area_um2,4.58994e+06
oneida_rfi,excepted_endpoints,20390
oneida_rfi,exceptions,17
oneida_rfi,hold_slack_ns,0.036105
oneida_rfi,max_delays_ns,7.35
oneida_rfi,period_ns,7.35
oneida_rfi,power_mw,127.594
oneida_rfi,setup_slack_ns,0.067796
oneida_rfi,synth_cells,58152
oneida_rfi,timed_endpoints,63514
oneida_rfi,wire_length_um,4.42088e+06
oneida_rfi_respin,bench_cycles,79898
oneida_rfi_respin,bench_cycles_per_sample,3.989
oneida_rfi_respin,bench_line_latency_cycles,653
oneida_rfi_respin,cell_area_um2,1.30581e+06
oneida_rfi_respin,core_area_um2,4.49568e+06
oneida_rfi_respin,die_area_um2,4.58994e+06
oneida_rfi_respin,excepted_endpoints,20392
oneida_rfi_respin,exceptions,17
oneida_rfi_respin,hold_slack_ns,0.036103
oneida_rfi_respin,max_delays_ns,7.35
oneida_rfi_respin,period_ns,7.35
oneida_rfi_respin,power_mw,127.599
oneida_rfi_respin,setup_slack_ns,0.067795
oneida_rfi_respin,synth_cells,57833
oneida_rfi_respin,timed_endpoints,63518
oneida_rfi_respin,wire_length_um,4.42579e+06
