name,figure,value
dory_pdec,bench_codeword_cycles,5238
dory_pdec,cell_area_um2,732.353
dory_pdec,core_area_um2,30135.8
dory_pdec,die_area_um2,30135.8
dory_pdec,excepted_endpoints,778
dory_pdec,exceptions,16
dory_pdec,hold_slack_ns,0.012361
dory_pdec,max_delays_ns,8.778
dory_pdec,period_ns,1.176
dory_pdec,power_mw,62.8122
dory_pdec,setup_slack_ns,0.02489
dory_pdec,synth_cells,4722
dory_pdec,timed_endpoints,3952
dory_pdec,wire_length_um,40117.5
pdec_core,bench_codeword_cycles,5238
pdec_core,cell_area_um2,12642.8
pdec_core,core_area_um2,20814.1
pdec_core,die_area_um2,21463.2
pdec_core,excepted_endpoints,0
pdec_core,exceptions,2
pdec_core,hold_slack_ns,0.015116
pdec_core,period_ns,1.176
pdec_core,power_mw,57.8933
pdec_core,setup_slack_ns,0.019641
pdec_core,synth_cells,95587
pdec_core,timed_endpoints,37928
pdec_core,wire_length_um,570576
