name,figure,value
dory_pdec,bench_codeword_cycles,5238
dory_pdec,cell_area_um2,756.892
dory_pdec,core_area_um2,30143.4
dory_pdec,die_area_um2,30143.4
dory_pdec,excepted_endpoints,1070
dory_pdec,exceptions,16
dory_pdec,hold_slack_ns,0.010792
dory_pdec,max_delays_ns,8.778
dory_pdec,period_ns,1.176
dory_pdec,setup_slack_ns,0.015166
dory_pdec,synth_cells,4765
dory_pdec,timed_endpoints,4098
dory_pdec,wire_length_um,41326
pdec_core,bench_codeword_cycles,5238
pdec_core,cell_area_um2,12643
pdec_core,core_area_um2,23415.1
pdec_core,die_area_um2,24114.7
pdec_core,excepted_endpoints,0
pdec_core,exceptions,2
pdec_core,hold_slack_ns,0.010277
pdec_core,period_ns,1.176
pdec_core,power_mw,58.0096
pdec_core,setup_slack_ns,0.005216
pdec_core,synth_cells,95439
pdec_core,timed_endpoints,37488
pdec_core,wire_length_um,592455
