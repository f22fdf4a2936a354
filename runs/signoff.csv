name,figure,value
noddy_clu,bench_cycles,58085
noddy_clu,bench_cycles_per_kpoint,7477
noddy_clu,cell_area_um2,1.05198e+06
noddy_clu,core_area_um2,3.4798e+06
noddy_clu,die_area_um2,3.56277e+06
noddy_clu,excepted_endpoints,12300
noddy_clu,exceptions,21
noddy_clu,hold_slack_ns,0.044325
noddy_clu,max_delays_ns,48.696
noddy_clu,period_ns,8.696
noddy_clu,power_mw,50.0015
noddy_clu,setup_slack_ns,0.047997
noddy_clu,synth_cells,50748
noddy_clu,timed_endpoints,90751
noddy_clu,wire_length_um,3.95378e+06
