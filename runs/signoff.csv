name,figure,value
seam_aligner,bench_bist_cycles,2618
seam_aligner,bench_line_cycles,7606
seam_aligner,cell_area_um2,10664.2
seam_aligner,core_area_um2,53719.9
seam_aligner,die_area_um2,55862.5
seam_aligner,excepted_endpoints,5762
seam_aligner,exceptions,26
seam_aligner,hold_slack_ns,0.001053
seam_aligner,max_delays_ns,1
seam_aligner,multicycles,15
seam_aligner,period_ns,1
seam_aligner,power_mw,134.254
seam_aligner,setup_slack_ns,0.076084
seam_aligner,synth_cells,57481
seam_aligner,timed_endpoints,91132
seam_aligner,wire_length_um,650559
seam_aligner_gain,bench_bist_cycles,2618
seam_aligner_gain,bench_line_cycles,7606
seam_aligner_gain,cell_area_um2,10736.3
seam_aligner_gain,core_area_um2,53719.9
seam_aligner_gain,die_area_um2,55862.5
seam_aligner_gain,excepted_endpoints,5797
seam_aligner_gain,exceptions,26
seam_aligner_gain,hold_slack_ns,0.000986
seam_aligner_gain,max_delays_ns,1
seam_aligner_gain,multicycles,15
seam_aligner_gain,period_ns,1
seam_aligner_gain,power_mw,134.382
seam_aligner_gain,setup_slack_ns,0.075945
seam_aligner_gain,synth_cells,57350
seam_aligner_gain,timed_endpoints,91351
seam_aligner_gain,wire_length_um,658409
seam_aligner_hold,bench_bist_cycles,2618
seam_aligner_hold,bench_line_cycles,7606
seam_aligner_hold,cell_area_um2,10736.3
seam_aligner_hold,core_area_um2,53719.9
seam_aligner_hold,die_area_um2,55862.5
seam_aligner_hold,excepted_endpoints,5792
seam_aligner_hold,exceptions,26
seam_aligner_hold,hold_slack_ns,0.000994
seam_aligner_hold,max_delays_ns,1
seam_aligner_hold,multicycles,15
seam_aligner_hold,period_ns,1
seam_aligner_hold,power_mw,134.382
seam_aligner_hold,setup_slack_ns,0.07579
seam_aligner_hold,synth_cells,58358
seam_aligner_hold,timed_endpoints,91345
seam_aligner_hold,wire_length_um,657874
seam_aligner_low_power,bench_bist_cycles,2618
seam_aligner_low_power,bench_line_cycles,7606
seam_aligner_low_power,cell_area_um2,10600.2
seam_aligner_low_power,core_area_um2,53719.9
seam_aligner_low_power,die_area_um2,55862.5
seam_aligner_low_power,excepted_endpoints,5837
seam_aligner_low_power,exceptions,26
seam_aligner_low_power,hold_slack_ns,0.002065
seam_aligner_low_power,max_delays_ns,1
seam_aligner_low_power,multicycles,15
seam_aligner_low_power,period_ns,1
seam_aligner_low_power,power_mw,83.511
seam_aligner_low_power,setup_slack_ns,0.075573
seam_aligner_low_power,synth_cells,57434
seam_aligner_low_power,timed_endpoints,91417
seam_aligner_low_power,wire_length_um,640266
seam_aligner_mend,bench_bist_cycles,2627
seam_aligner_mend,bench_line_cycles,7610
seam_aligner_mend,cell_area_um2,11185.9
seam_aligner_mend,core_area_um2,53719.9
seam_aligner_mend,die_area_um2,55862.5
seam_aligner_mend,excepted_endpoints,5837
seam_aligner_mend,exceptions,26
seam_aligner_mend,hold_slack_ns,0.001034
seam_aligner_mend,max_delays_ns,0.833
seam_aligner_mend,multicycles,15
seam_aligner_mend,period_ns,0.833
seam_aligner_mend,power_mw,100.592
seam_aligner_mend,setup_slack_ns,0.001135
seam_aligner_mend,synth_cells,60540
seam_aligner_mend,timed_endpoints,95656
seam_aligner_mend,wire_length_um,658603
seam_aligner_speed_grade,bench_bist_cycles,2627
seam_aligner_speed_grade,bench_line_cycles,7610
seam_aligner_speed_grade,cell_area_um2,11034.5
seam_aligner_speed_grade,core_area_um2,53719.9
seam_aligner_speed_grade,die_area_um2,55862.5
seam_aligner_speed_grade,excepted_endpoints,5837
seam_aligner_speed_grade,exceptions,26
seam_aligner_speed_grade,hold_slack_ns,0.0019
seam_aligner_speed_grade,max_delays_ns,0.833
seam_aligner_speed_grade,multicycles,15
seam_aligner_speed_grade,period_ns,0.833
seam_aligner_speed_grade,power_mw,100.953
seam_aligner_speed_grade,setup_slack_ns,0.00109
seam_aligner_speed_grade,synth_cells,59520
seam_aligner_speed_grade,timed_endpoints,95110
seam_aligner_speed_grade,wire_length_um,662418
