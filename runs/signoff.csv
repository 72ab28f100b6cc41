name,figure,value
afc_stream,bench_prompt_chips_per_chip,8
afc_stream,cell_area_um2,567749
afc_stream,core_area_um2,1.51857e+06
afc_stream,die_area_um2,1.55162e+06
afc_stream,excepted_endpoints,0
afc_stream,exceptions,4
afc_stream,hold_slack_ns,0.076353
afc_stream,period_ns,7.233
afc_stream,power_mw,21.1652
afc_stream,setup_slack_ns,0.120242
afc_stream,synth_cells,27549
afc_stream,timed_endpoints,18754
afc_stream,wire_length_um,1.64676e+06
afc_stream_eco,bench_prompt_chips_per_chip,8
afc_stream_eco,cell_area_um2,569099
afc_stream_eco,core_area_um2,1.51857e+06
afc_stream_eco,die_area_um2,1.55162e+06
afc_stream_eco,excepted_endpoints,0
afc_stream_eco,exceptions,4
afc_stream_eco,hold_slack_ns,0.095837
afc_stream_eco,period_ns,7.233
afc_stream_eco,power_mw,21.5301
afc_stream_eco,setup_slack_ns,0.042695
afc_stream_eco,synth_cells,27549
afc_stream_eco,timed_endpoints,18754
afc_stream_eco,wire_length_um,1.64849e+06
otaru_afc,bench_prompt_chips_per_chip,8
otaru_afc,cell_area_um2,141683
otaru_afc,core_area_um2,6.90401e+06
otaru_afc,die_area_um2,6.94116e+06
otaru_afc,excepted_endpoints,2002
otaru_afc,exceptions,16
otaru_afc,hold_slack_ns,0.074316
otaru_afc,max_delays_ns,7
otaru_afc,period_ns,7.233
otaru_afc,power_mw,88.2687
otaru_afc,setup_slack_ns,0.389865
otaru_afc,synth_cells,7135
otaru_afc,timed_endpoints,6160
otaru_afc,wire_length_um,610298
otaru_afc_eco,bench_prompt_chips_per_chip,8
otaru_afc_eco,cell_area_um2,142407
otaru_afc_eco,core_area_um2,6.90401e+06
otaru_afc_eco,die_area_um2,6.94116e+06
otaru_afc_eco,excepted_endpoints,2002
otaru_afc_eco,exceptions,16
otaru_afc_eco,hold_slack_ns,0.101848
otaru_afc_eco,max_delays_ns,7
otaru_afc_eco,period_ns,7.233
otaru_afc_eco,power_mw,89.7889
otaru_afc_eco,setup_slack_ns,0.463047
otaru_afc_eco,synth_cells,7135
otaru_afc_eco,timed_endpoints,6160
otaru_afc_eco,wire_length_um,611806
