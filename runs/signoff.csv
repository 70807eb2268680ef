name,figure,value
bchd,bench_codeword_cycles,1066
bchd,cell_area_um2,8725.97
bchd,core_area_um2,19017.8
bchd,die_area_um2,19630.5
bchd,excepted_endpoints,0
bchd,exceptions,3
bchd,hold_slack_ns,0.012411
bchd,period_ns,1.176
bchd,power_mw,33.3714
bchd,setup_slack_ns,0.036305
bchd,synth_cells,55805
bchd,timed_endpoints,34117
bchd,wire_length_um,502145
bchd_corrected_max,bench_codeword_cycles,1066
bchd_corrected_max,cell_area_um2,8725.97
bchd_corrected_max,core_area_um2,19017.8
bchd_corrected_max,die_area_um2,19630.5
bchd_corrected_max,excepted_endpoints,0
bchd_corrected_max,exceptions,4
bchd_corrected_max,hold_slack_ns,0.012411
bchd_corrected_max,period_ns,1.176
bchd_corrected_max,power_mw,52.3716
bchd_corrected_max,setup_slack_ns,0.036305
bchd_corrected_max,synth_cells,55877
bchd_corrected_max,timed_endpoints,34141
bchd_corrected_max,wire_length_um,503012
bchd_lanes10,bench_codeword_cycles,853
bchd_lanes10,cell_area_um2,9433.38
bchd_lanes10,core_area_um2,19658.5
bchd_lanes10,die_area_um2,20281.4
bchd_lanes10,excepted_endpoints,0
bchd_lanes10,exceptions,3
bchd_lanes10,hold_slack_ns,0.014347
bchd_lanes10,period_ns,1.176
bchd_lanes10,power_mw,35.7878
bchd_lanes10,setup_slack_ns,0.047753
bchd_lanes10,synth_cells,60207
bchd_lanes10,timed_endpoints,34311
bchd_lanes10,wire_length_um,581550
