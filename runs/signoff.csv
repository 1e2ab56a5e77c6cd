name,figure,value
komatiite_mrg,bench_event_period_cycles,97.62
komatiite_mrg,bench_first_out_latency_cycles,10
komatiite_mrg,cell_area_um2,9839.56
komatiite_mrg,core_area_um2,21317.1
komatiite_mrg,die_area_um2,22608.8
komatiite_mrg,excepted_endpoints,48
komatiite_mrg,exceptions,8
komatiite_mrg,hold_slack_ns,0.01829
komatiite_mrg,max_delays_ns,0.83333
komatiite_mrg,period_ns,0.83333
komatiite_mrg,power_mw,31.3558
komatiite_mrg,setup_slack_ns,0.031267
komatiite_mrg,synth_cells,54294
komatiite_mrg,timed_endpoints,66715
komatiite_mrg,wire_length_um,379531
