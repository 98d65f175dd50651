name,figure,value
enza_vox,bench_cycles,19387
enza_vox,bench_sustained_rate,1.9917
enza_vox,cell_area_um2,1.27652e+06
enza_vox,core_area_um2,4.16165e+06
enza_vox,die_area_um2,4.25162e+06
enza_vox,excepted_endpoints,19586
enza_vox,exceptions,32
enza_vox,hold_slack_ns,0.050481
enza_vox,max_delays_ns,68.51
enza_vox,period_ns,8.51
enza_vox,power_mw,66.5623
enza_vox,setup_slack_ns,0.263778
enza_vox,synth_cells,71733
enza_vox,timed_endpoints,50204
enza_vox,wire_length_um,4.85824e+06
