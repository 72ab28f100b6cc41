name,figure,value
afc_stream,bench_prompt_chips_per_chip,8
afc_stream,cell_area_um2,610322
afc_stream,core_area_um2,1.51857e+06
afc_stream,die_area_um2,1.55162e+06
afc_stream,excepted_endpoints,0
afc_stream,exceptions,4
afc_stream,hold_slack_ns,0.097161
afc_stream,period_ns,7.233
afc_stream,power_mw,27.4799
afc_stream,setup_slack_ns,0.03836
afc_stream,synth_cells,26881
afc_stream,timed_endpoints,18332
afc_stream,wire_length_um,1.52136e+06
otaru_afc,bench_prompt_chips_per_chip,8
otaru_afc,cell_area_um2,155414
otaru_afc,core_area_um2,6.94116e+06
otaru_afc,die_area_um2,6.94116e+06
otaru_afc,excepted_endpoints,1982
otaru_afc,exceptions,16
otaru_afc,hold_slack_ns,0.100807
otaru_afc,max_delays_ns,7
otaru_afc,period_ns,7.233
otaru_afc,power_mw,118.844
otaru_afc,setup_slack_ns,0.350905
otaru_afc,synth_cells,6972
otaru_afc,timed_endpoints,6047
otaru_afc,wire_length_um,620836
