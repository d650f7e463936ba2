name,figure,value
oneida_rfi,bench_cycles,79800
oneida_rfi,bench_cycles_per_sample,3.989
oneida_rfi,bench_line_latency_cycles,810
oneida_rfi,cell_area_um2,1.30837e+06
oneida_rfi,core_area_um2,4.49568e+06
oneida_rfi,die_area_um2,4.58994e+06
oneida_rfi,excepted_endpoints,20402
oneida_rfi,exceptions,17
oneida_rfi,hold_slack_ns,0.031347
oneida_rfi,max_delays_ns,7.35
oneida_rfi,period_ns,7.35
oneida_rfi,power_mw,124.04
oneida_rfi,setup_slack_ns,0.089901
oneida_rfi,synth_cells,57735
oneida_rfi,timed_endpoints,63609
oneida_rfi,wire_length_um,4.4232e+06
oneida_rfi_respin,bench_cycles,79800
oneida_rfi_respin,bench_cycles_per_sample,3.989
oneida_rfi_respin,bench_line_latency_cycles,810
oneida_rfi_respin,cell_area_um2,1.30837e+06
oneida_rfi_respin,core_area_um2,4.49568e+06
oneida_rfi_respin,die_area_um2,4.58994e+06
oneida_rfi_respin,excepted_endpoints,20404
oneida_rfi_respin,exceptions,17
oneida_rfi_respin,hold_slack_ns,0.031366
oneida_rfi_respin,max_delays_ns,7.35
oneida_rfi_respin,period_ns,7.35
oneida_rfi_respin,power_mw,124.051
oneida_rfi_respin,setup_slack_ns,0.091045
oneida_rfi_respin,synth_cells,58040
oneida_rfi_respin,timed_endpoints,63613
oneida_rfi_respin,wire_length_um,4.42875e+06
