name,figure,value
yotei_eq-func,bench_drive_end_ns,83733
yotei_eq-func,bench_drive_msps,550.1
yotei_eq-func,bench_drive_start_ns,65699
yotei_eq-func,bench_mbist_cycles,2584
yotei_eq-func,bench_shift_end_ns,94145
yotei_eq-func,bench_shift_start_ns,34155
yotei_eq-func,cell_area_um2,416289
yotei_eq-func,core_area_um2,1.13759e+06
yotei_eq-func,die_area_um2,1.17051e+06
yotei_eq-func,excepted_endpoints,0
yotei_eq-func,exceptions,8
yotei_eq-func,hold_slack_ns,0.021041
yotei_eq-func,period_ns,7.272
yotei_eq-func,power_mw,53.4622
yotei_eq-func,setup_slack_ns,0.314651
yotei_eq-func,synth_cells,20693
yotei_eq-func,timed_endpoints,23198
yotei_eq-func,wire_length_um,1.19599e+06
yotei_eq-shift,bench_drive_end_ns,83733
yotei_eq-shift,bench_drive_msps,550.1
yotei_eq-shift,bench_drive_start_ns,65699
yotei_eq-shift,bench_mbist_cycles,2584
yotei_eq-shift,bench_shift_end_ns,94145
yotei_eq-shift,bench_shift_start_ns,34155
yotei_eq-shift,cell_area_um2,416289
yotei_eq-shift,core_area_um2,1.13759e+06
yotei_eq-shift,die_area_um2,1.17051e+06
yotei_eq-shift,excepted_endpoints,0
yotei_eq-shift,exceptions,8
yotei_eq-shift,hold_slack_ns,0.021041
yotei_eq-shift,period_ns,7.272
yotei_eq-shift,power_mw,25.5078
yotei_eq-shift,setup_slack_ns,0.314651
yotei_eq-shift,synth_cells,20693
yotei_eq-shift,timed_endpoints,23198
yotei_eq-shift,wire_length_um,1.19599e+06
yotei_top-func,bench_drive_end_ns,83733
yotei_top-func,bench_drive_msps,550.1
yotei_top-func,bench_drive_start_ns,65699
yotei_top-func,bench_mbist_cycles,2584
yotei_top-func,bench_shift_end_ns,94145
yotei_top-func,bench_shift_start_ns,34155
yotei_top-func,cell_area_um2,396194
yotei_top-func,core_area_um2,7.11192e+06
yotei_top-func,die_area_um2,7.19543e+06
yotei_top-func,excepted_endpoints,10680
yotei_top-func,exceptions,26
yotei_top-func,hold_slack_ns,0.037255
yotei_top-func,max_delays_ns,141.816
yotei_top-func,multicycles,3
yotei_top-func,period_ns,7.272
yotei_top-func,power_mw,248.753
yotei_top-func,setup_slack_ns,0.075613
yotei_top-func,synth_cells,13411
yotei_top-func,timed_endpoints,35116
yotei_top-func,wire_length_um,2.30841e+06
yotei_top-shift,bench_drive_end_ns,83733
yotei_top-shift,bench_drive_msps,550.1
yotei_top-shift,bench_drive_start_ns,65699
yotei_top-shift,bench_mbist_cycles,2584
yotei_top-shift,bench_shift_end_ns,94145
yotei_top-shift,bench_shift_start_ns,34155
yotei_top-shift,cell_area_um2,396194
yotei_top-shift,core_area_um2,7.11192e+06
yotei_top-shift,die_area_um2,7.19543e+06
yotei_top-shift,excepted_endpoints,10680
yotei_top-shift,exceptions,26
yotei_top-shift,hold_slack_ns,0.037255
yotei_top-shift,max_delays_ns,141.816
yotei_top-shift,multicycles,3
yotei_top-shift,period_ns,7.272
yotei_top-shift,power_mw,129.579
yotei_top-shift,setup_slack_ns,0.075613
yotei_top-shift,synth_cells,13411
yotei_top-shift,timed_endpoints,35116
yotei_top-shift,wire_length_um,2.30841e+06
