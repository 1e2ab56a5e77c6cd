name,figure,value
komatiite_mrg,bench_event_period_cycles,97.62
komatiite_mrg,bench_first_out_latency_cycles,10
komatiite_mrg,cell_area_um2,9872.79
komatiite_mrg,core_area_um2,21317.1
komatiite_mrg,die_area_um2,22608.8
komatiite_mrg,excepted_endpoints,48
komatiite_mrg,exceptions,8
komatiite_mrg,hold_slack_ns,0.017801
komatiite_mrg,max_delays_ns,0.83333
komatiite_mrg,period_ns,0.83333
komatiite_mrg,power_mw,31.4974
komatiite_mrg,setup_slack_ns,0.034662
komatiite_mrg,synth_cells,54732
komatiite_mrg,timed_endpoints,66695
komatiite_mrg,wire_length_um,380677
