name,figure,value
hakeon_iqc,bench_bist_cycles,2833
hakeon_iqc,bench_block_cycles,9286
hakeon_iqc,bench_coarse_passes,16
hakeon_iqc,cell_area_um2,1.60017e+06
hakeon_iqc,core_area_um2,4.352e+06
hakeon_iqc,correlate_solve_cycles,1094
hakeon_iqc,die_area_um2,4.44612e+06
hakeon_iqc,excepted_endpoints,30128
hakeon_iqc,exceptions,16
hakeon_iqc,hold_slack_ns,0.025617
hakeon_iqc,max_delays_ns,45.8
hakeon_iqc,period_ns,7.2727
hakeon_iqc,power_mw,70.2832
hakeon_iqc,setup_slack_ns,0.04845
hakeon_iqc,synth_cells,86431
hakeon_iqc,timed_endpoints,71591
hakeon_iqc,wire_length_um,7.04942e+06
