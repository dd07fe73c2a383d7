name,figure,value
dfm,bench_throughput_pct,100
dfm,cell_area_um2,3340.34
dfm,core_area_um2,46978.9
dfm,die_area_um2,47336.1
dfm,excepted_endpoints,248
dfm,exceptions,10
dfm,hold_slack_ns,0.003704
dfm,max_delays_ns,15.943
dfm,period_ns,0.943
dfm,power_mw,176.833
dfm,setup_slack_ns,0.010176
dfm,synth_cells,19683
dfm,timed_endpoints,35360
dfm,wire_length_um,186638
dfm_eco1,bench_throughput_pct,100
dfm_eco1,cell_area_um2,3435.7
dfm_eco1,core_area_um2,46978.9
dfm_eco1,die_area_um2,47336.1
dfm_eco1,excepted_endpoints,248
dfm_eco1,exceptions,10
dfm_eco1,hold_slack_ns,0.003654
dfm_eco1,max_delays_ns,15.943
dfm_eco1,period_ns,0.943
dfm_eco1,power_mw,177.455
dfm_eco1,setup_slack_ns,0.010948
dfm_eco1,synth_cells,20286
dfm_eco1,timed_endpoints,36143
dfm_eco1,wire_length_um,190825
dfm_tile,bench_throughput_pct,100
dfm_tile,cell_area_um2,2391.41
dfm_tile,core_area_um2,3658.41
dfm_tile,die_area_um2,3779.66
dfm_tile,excepted_endpoints,2
dfm_tile,exceptions,2
dfm_tile,hold_slack_ns,0.002833
dfm_tile,max_delays_ns,0.06
dfm_tile,period_ns,0.943
dfm_tile,power_mw,11.2827
dfm_tile,setup_slack_ns,0.001432
dfm_tile,synth_cells,13781
dfm_tile,timed_endpoints,12479
dfm_tile,wire_length_um,81849.9
