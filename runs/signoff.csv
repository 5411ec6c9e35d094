name,figure,value
kariba_dlr,bench_lane_slots_pct,100
kariba_dlr,bench_mcp_rate_khz,5208
kariba_dlr,bench_mcp_rate_worst_khz,2083
kariba_dlr,bench_words_lost,0
kariba_dlr,cell_area_um2,1.03335e+06
kariba_dlr,core_area_um2,6.63798e+06
kariba_dlr,die_area_um2,6.85707e+06
kariba_dlr,excepted_endpoints,7212
kariba_dlr,exceptions,34
kariba_dlr,hold_slack_ns,0.101335
kariba_dlr,max_delays_ns,15
kariba_dlr,period_ns,10
kariba_dlr,power_mw,117.174
kariba_dlr,setup_slack_ns,0.060871
kariba_dlr,synth_cells,58492
kariba_dlr,timed_endpoints,95468
kariba_dlr,wire_length_um,4.42212e+06
kariba_dlr_eco1,bench_lane_slots_pct,100
kariba_dlr_eco1,bench_mcp_rate_khz,4489
kariba_dlr_eco1,bench_mcp_rate_worst_khz,1662
kariba_dlr_eco1,bench_words_lost,0
kariba_dlr_eco1,cell_area_um2,934121
kariba_dlr_eco1,core_area_um2,6.63798e+06
kariba_dlr_eco1,die_area_um2,6.85707e+06
kariba_dlr_eco1,excepted_endpoints,7178
kariba_dlr_eco1,exceptions,34
kariba_dlr_eco1,hold_slack_ns,0.103993
kariba_dlr_eco1,max_delays_ns,18.75
kariba_dlr_eco1,period_ns,12.5
kariba_dlr_eco1,power_mw,140.126
kariba_dlr_eco1,setup_slack_ns,0.43695
kariba_dlr_eco1,synth_cells,50599
kariba_dlr_eco1,timed_endpoints,90963
kariba_dlr_eco1,wire_length_um,3.97408e+06
