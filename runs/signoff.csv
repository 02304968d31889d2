name,figure,value
punakha_iwb,bench_bist_cycles,1838
punakha_iwb,bench_cycles,6791
punakha_iwb,bench_egress_gbps,54.42
punakha_iwb,bench_idle_latency_cycles,8
punakha_iwb,bench_ingress_gbps,54.42
punakha_iwb,bench_strict_egress_gbps,54.42
punakha_iwb,bench_strict_ingress_gbps,54.42
punakha_iwb,bench_window_end_ns,7470.5
punakha_iwb,bench_window_start_ns,414.5
punakha_iwb,cell_area_um2,11347.7
punakha_iwb,core_area_um2,26945.9
punakha_iwb,die_area_um2,27842.3
punakha_iwb,excepted_endpoints,1308
punakha_iwb,exceptions,11
punakha_iwb,hold_slack_ns,0.002365
punakha_iwb,max_delays_ns,1.176
punakha_iwb,period_ns,1.176
punakha_iwb,power_mw,90.0656
punakha_iwb,setup_slack_ns,0.00863
punakha_iwb,synth_cells,63785
punakha_iwb,timed_endpoints,96386
punakha_iwb,wire_length_um,724101
