name,figure,value
dfm_tile,bench_throughput_pct,100
dfm_tile,cell_area_um2,2407.52
dfm_tile,core_area_um2,3658.41
dfm_tile,die_area_um2,3779.66
dfm_tile,excepted_endpoints,2
dfm_tile,exceptions,2
dfm_tile,hold_slack_ns,0.002969
dfm_tile,max_delays_ns,0.06
dfm_tile,period_ns,0.943
dfm_tile,power_mw,11.3215
dfm_tile,setup_slack_ns,-0.019902
dfm_tile,synth_cells,13781
dfm_tile,timed_endpoints,12479
dfm_tile,wire_length_um,80941.9
