name,figure,value
jimma_scl,bench_cycles,796063
jimma_scl,bench_rend0_fifo_fill,40
jimma_scl,bench_rend1_fifo_fill,65
jimma_scl,bench_rend2_fifo_fill,90
jimma_scl,bench_source_samples_per_cycle,0.9797
jimma_scl,cell_area_um2,9318.82
jimma_scl,core_area_um2,48670.8
jimma_scl,die_area_um2,51036.3
jimma_scl,excepted_endpoints,9634
jimma_scl,exceptions,16
jimma_scl,hold_slack_ns,0.01384
jimma_scl,max_delays_ns,1
jimma_scl,period_ns,1.111
jimma_scl,power_mw,75.8421
jimma_scl,setup_slack_ns,0.074264
jimma_scl,synth_cells,50976
jimma_scl,timed_endpoints,61814
jimma_scl,wire_length_um,454832
