name,figure,value
oneida_rfi,bench_cycles,79898
oneida_rfi,bench_cycles_per_sample,3.989
oneida_rfi,bench_line_latency_cycles,653
oneida_rfi,cell_area_um2,1.4268e+06
oneida_rfi,core_area_um2,4.49568e+06
oneida_rfi,die_area_um2,4.58994e+06
oneida_rfi,excepted_endpoints,20386
oneida_rfi,exceptions,17
oneida_rfi,hold_slack_ns,-0.023011
oneida_rfi,max_delays_ns,7.35
oneida_rfi,period_ns,7.35
oneida_rfi,power_mw,173.034
oneida_rfi,setup_slack_ns,-1.92128
oneida_rfi,synth_cells,60212
oneida_rfi,timed_endpoints,63275
oneida_rfi,wire_length_um,4.42493e+06
