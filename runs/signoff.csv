name,figure,value
foggia_brg,bench_accepts_per_kcycle,2000
foggia_brg,bench_cycles,6796
foggia_brg,bench_issue_latency_cycles,6
foggia_brg,bench_read_lines_per_kcycle,735
foggia_brg,cell_area_um2,20324.1
foggia_brg,core_area_um2,69464.6
foggia_brg,die_area_um2,71824.4
foggia_brg,excepted_endpoints,956
foggia_brg,exceptions,15
foggia_brg,hold_slack_ns,0.0011
foggia_brg,max_delays_ns,1.111
foggia_brg,period_ns,1.111
foggia_brg,power_mw,196.709
foggia_brg,setup_slack_ns,0.001919
foggia_brg,synth_cells,114076
foggia_brg,timed_endpoints,99028
foggia_brg,wire_length_um,1.92044e+06
