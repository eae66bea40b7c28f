name,figure,value
jimma_scl,bench_cycles,796066
jimma_scl,bench_rend0_fifo_fill,40
jimma_scl,bench_rend1_fifo_fill,65
jimma_scl,bench_rend2_fifo_fill,92
jimma_scl,bench_source_samples_per_cycle,0.9797
jimma_scl,cell_area_um2,9681.82
jimma_scl,core_area_um2,48670.8
jimma_scl,die_area_um2,51036.3
jimma_scl,excepted_endpoints,9676
jimma_scl,exceptions,16
jimma_scl,hold_slack_ns,0.014366
jimma_scl,max_delays_ns,1
jimma_scl,period_ns,1.111
jimma_scl,power_mw,76.8308
jimma_scl,setup_slack_ns,0.195396
jimma_scl,synth_cells,51928
jimma_scl,timed_endpoints,63098
jimma_scl,wire_length_um,453015
jimma_scl_1ghz,bench_cycles,869473
jimma_scl_1ghz,bench_rend0_fifo_fill,40
jimma_scl_1ghz,bench_rend1_fifo_fill,67
jimma_scl_1ghz,bench_rend2_fifo_fill,92
jimma_scl_1ghz,bench_source_samples_per_cycle,0.8968
jimma_scl_1ghz,cell_area_um2,9681.82
jimma_scl_1ghz,core_area_um2,48670.8
jimma_scl_1ghz,die_area_um2,51036.3
jimma_scl_1ghz,excepted_endpoints,9676
jimma_scl_1ghz,exceptions,16
jimma_scl_1ghz,hold_slack_ns,0.014366
jimma_scl_1ghz,max_delays_ns,1
jimma_scl_1ghz,period_ns,1
jimma_scl_1ghz,power_mw,84.8808
jimma_scl_1ghz,setup_slack_ns,0.084396
jimma_scl_1ghz,synth_cells,51928
jimma_scl_1ghz,timed_endpoints,63098
jimma_scl_1ghz,wire_length_um,453015
