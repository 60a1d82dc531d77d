name,figure,value
dundalk_dma,bench_data_beats_per_kcycle,816
dundalk_dma,bench_det_beats_per_kcycle,1000
dundalk_dma,bench_rq_beats_per_kcycle,1000
dundalk_dma,bench_short_fragments_per_kcycle,781
dundalk_dma,bench_sixteen_byte_fragments_per_kcycle,781
dundalk_dma,bench_sixteen_byte_recovery_cycles,19
dundalk_dma,cell_area_um2,15200.7
dundalk_dma,core_area_um2,39590.6
dundalk_dma,die_area_um2,40467.1
dundalk_dma,excepted_endpoints,6338
dundalk_dma,exceptions,79
dundalk_dma,hold_slack_ns,0.005848
dundalk_dma,max_delays_ns,17.383
dundalk_dma,period_ns,1
dundalk_dma,power_mw,107.82
dundalk_dma,setup_slack_ns,0.003167
dundalk_dma,synth_cells,70704
dundalk_dma,timed_endpoints,149801
dundalk_dma,wire_length_um,810493
dundalk_dma_eco,bench_data_beats_per_kcycle,812
dundalk_dma_eco,bench_det_beats_per_kcycle,1000
dundalk_dma_eco,bench_rq_beats_per_kcycle,1000
dundalk_dma_eco,bench_short_fragments_per_kcycle,781
dundalk_dma_eco,bench_sixteen_byte_fragments_per_kcycle,781
dundalk_dma_eco,bench_sixteen_byte_recovery_cycles,15
dundalk_dma_eco,cell_area_um2,14927
dundalk_dma_eco,core_area_um2,39590.6
dundalk_dma_eco,die_area_um2,40467.1
dundalk_dma_eco,excepted_endpoints,6114
dundalk_dma_eco,exceptions,79
dundalk_dma_eco,hold_slack_ns,0.002814
dundalk_dma_eco,max_delays_ns,17.383
dundalk_dma_eco,period_ns,1
dundalk_dma_eco,power_mw,107.401
dundalk_dma_eco,setup_slack_ns,0.008062
dundalk_dma_eco,synth_cells,72479
dundalk_dma_eco,timed_endpoints,148487
dundalk_dma_eco,wire_length_um,791111
