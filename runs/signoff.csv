name,figure,value
afc_stream,bench_prompt_chips_per_chip,8
afc_stream,cell_area_um2,568606
afc_stream,core_area_um2,1.51857e+06
afc_stream,die_area_um2,1.55162e+06
afc_stream,excepted_endpoints,0
afc_stream,exceptions,4
afc_stream,hold_slack_ns,0.081422
afc_stream,period_ns,7.233
afc_stream,power_mw,21.2447
afc_stream,setup_slack_ns,0.014706
afc_stream,synth_cells,27549
afc_stream,timed_endpoints,18754
afc_stream,wire_length_um,1.64695e+06
afc_stream_eco,bench_prompt_chips_per_chip,8
afc_stream_eco,cell_area_um2,570190
afc_stream_eco,core_area_um2,1.51857e+06
afc_stream_eco,die_area_um2,1.55162e+06
afc_stream_eco,excepted_endpoints,0
afc_stream_eco,exceptions,4
afc_stream_eco,hold_slack_ns,0.099655
afc_stream_eco,period_ns,7.233
afc_stream_eco,power_mw,21.6601
afc_stream_eco,setup_slack_ns,0.089349
afc_stream_eco,synth_cells,27549
afc_stream_eco,timed_endpoints,18754
afc_stream_eco,wire_length_um,1.64904e+06
otaru_afc,bench_prompt_chips_per_chip,8
otaru_afc,cell_area_um2,150122
otaru_afc,core_area_um2,6.90401e+06
otaru_afc,die_area_um2,6.94116e+06
otaru_afc,excepted_endpoints,2008
otaru_afc,exceptions,16
otaru_afc,hold_slack_ns,0.09675
otaru_afc,max_delays_ns,7
otaru_afc,period_ns,7.233
otaru_afc,power_mw,88.6815
otaru_afc,setup_slack_ns,0.217669
otaru_afc,synth_cells,7116
otaru_afc,timed_endpoints,6163
otaru_afc,wire_length_um,627297
otaru_afc_eco,bench_prompt_chips_per_chip,8
otaru_afc_eco,cell_area_um2,150724
otaru_afc_eco,core_area_um2,6.90401e+06
otaru_afc_eco,die_area_um2,6.94116e+06
otaru_afc_eco,excepted_endpoints,2008
otaru_afc_eco,exceptions,16
otaru_afc_eco,hold_slack_ns,0.101801
otaru_afc_eco,max_delays_ns,7
otaru_afc_eco,period_ns,7.233
otaru_afc_eco,power_mw,90.4099
otaru_afc_eco,setup_slack_ns,0.251531
otaru_afc_eco,synth_cells,7116
otaru_afc_eco,timed_endpoints,6163
otaru_afc_eco,wire_length_um,626877
