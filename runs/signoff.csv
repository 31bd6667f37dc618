name,figure,value
seam_aligner,bench_bist_cycles,2618
seam_aligner,bench_line_cycles,7606
seam_aligner,cell_area_um2,10703.3
seam_aligner,core_area_um2,52095.1
seam_aligner,die_area_um2,54205.1
seam_aligner,excepted_endpoints,5762
seam_aligner,exceptions,26
seam_aligner,hold_slack_ns,0.007205
seam_aligner,max_delays_ns,1
seam_aligner,multicycles,15
seam_aligner,period_ns,1
seam_aligner,power_mw,134.376
seam_aligner,setup_slack_ns,0.037426
seam_aligner,synth_cells,57481
seam_aligner,timed_endpoints,91132
seam_aligner,wire_length_um,642245
