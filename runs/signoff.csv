name,figure,value
enza_vox,bench_cycles,19387
enza_vox,bench_sustained_rate,1.9917
enza_vox,cell_area_um2,1.26189e+06
enza_vox,core_area_um2,4.16165e+06
enza_vox,die_area_um2,4.25162e+06
enza_vox,hold_slack_ns,0.022565
enza_vox,period_ns,8.51
enza_vox,power_mw,65.326
enza_vox,setup_slack_ns,-2.2984
enza_vox,synth_cells,71743
enza_vox,wire_length_um,4.74754e+06
