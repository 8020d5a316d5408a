name,figure,value
yotei_eq-func,bench_drive_end_ns,83733
yotei_eq-func,bench_drive_msps,550.1
yotei_eq-func,bench_drive_start_ns,65699
yotei_eq-func,bench_mbist_cycles,2584
yotei_eq-func,bench_shift_end_ns,94145
yotei_eq-func,bench_shift_start_ns,34155
yotei_eq-func,cell_area_um2,399422
yotei_eq-func,core_area_um2,1.13759e+06
yotei_eq-func,die_area_um2,1.17051e+06
yotei_eq-func,excepted_endpoints,0
yotei_eq-func,exceptions,8
yotei_eq-func,hold_slack_ns,0.026077
yotei_eq-func,period_ns,7.272
yotei_eq-func,power_mw,52.5619
yotei_eq-func,setup_slack_ns,0.150492
yotei_eq-func,synth_cells,20702
yotei_eq-func,timed_endpoints,22418
yotei_eq-func,wire_length_um,1.15688e+06
yotei_eq-shift,bench_drive_end_ns,83733
yotei_eq-shift,bench_drive_msps,550.1
yotei_eq-shift,bench_drive_start_ns,65699
yotei_eq-shift,bench_mbist_cycles,2584
yotei_eq-shift,bench_shift_end_ns,94145
yotei_eq-shift,bench_shift_start_ns,34155
yotei_eq-shift,cell_area_um2,399422
yotei_eq-shift,core_area_um2,1.13759e+06
yotei_eq-shift,die_area_um2,1.17051e+06
yotei_eq-shift,excepted_endpoints,0
yotei_eq-shift,exceptions,8
yotei_eq-shift,hold_slack_ns,0.026077
yotei_eq-shift,period_ns,7.272
yotei_eq-shift,power_mw,24.3638
yotei_eq-shift,setup_slack_ns,0.150492
yotei_eq-shift,synth_cells,20702
yotei_eq-shift,timed_endpoints,22418
yotei_eq-shift,wire_length_um,1.15688e+06
