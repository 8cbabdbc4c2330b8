name,figure,value
twill_fde,bench_block_cycles,896
twill_fde,bench_latency_cycles,1540
twill_fde,bench_latency_spread_cycles,0
twill_fde,cell_area_um2,1.24779e+06
twill_fde,core_area_um2,3.28085e+06
twill_fde,die_area_um2,3.3652e+06
twill_fde,excepted_endpoints,1968
twill_fde,exceptions,9
twill_fde,hold_slack_ns,0.084177
twill_fde,max_delays_ns,7.27
twill_fde,period_ns,7.27
twill_fde,power_mw,152.448
twill_fde,setup_slack_ns,0.161167
twill_fde,synth_cells,130688
twill_fde,timed_endpoints,36582
twill_fde,wire_length_um,3.67149e+06
