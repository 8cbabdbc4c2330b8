name,figure,value
twill_fde,bench_block_cycles,896
twill_fde,bench_latency_cycles,1005
twill_fde,bench_latency_spread_cycles,0
twill_fde,cell_area_um2,1.16234e+06
twill_fde,core_area_um2,3.28085e+06
twill_fde,die_area_um2,3.3652e+06
twill_fde,excepted_endpoints,1950
twill_fde,exceptions,9
twill_fde,hold_slack_ns,0.091044
twill_fde,max_delays_ns,7.27
twill_fde,period_ns,7.27
twill_fde,power_mw,151.459
twill_fde,setup_slack_ns,0.156438
twill_fde,synth_cells,121851
twill_fde,timed_endpoints,32372
twill_fde,wire_length_um,3.52333e+06
twill_fde_eco,bench_block_cycles,896
twill_fde_eco,bench_latency_cycles,1005
twill_fde_eco,bench_latency_spread_cycles,0
twill_fde_eco,cell_area_um2,1.16238e+06
twill_fde_eco,core_area_um2,3.28085e+06
twill_fde_eco,die_area_um2,3.3652e+06
twill_fde_eco,excepted_endpoints,1950
twill_fde_eco,exceptions,9
twill_fde_eco,hold_slack_ns,0.092274
twill_fde_eco,max_delays_ns,7.27
twill_fde_eco,period_ns,7.27
twill_fde_eco,power_mw,151.565
twill_fde_eco,setup_slack_ns,0.155286
twill_fde_eco,synth_cells,121851
twill_fde_eco,timed_endpoints,32372
twill_fde_eco,wire_length_um,3.53565e+06
