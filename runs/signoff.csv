name,figure,value
ntb_engine,bench_egress_gbps,358.5
ntb_engine,bench_egress_latency_cycles,8
ntb_engine,bench_ingress_gbps,358.5
ntb_engine,bench_saturate_from_ns,3884.5
ntb_engine,bench_saturate_to_ns,5669.5
ntb_engine,cell_area_um2,30678.6
ntb_engine,core_area_um2,95405.7
ntb_engine,die_area_um2,95405.7
ntb_engine,excepted_endpoints,36
ntb_engine,exceptions,10
ntb_engine,hold_slack_ns,0.006914
ntb_engine,max_delays_ns,0.5
ntb_engine,period_ns,0.714
ntb_engine,power_mw,234.173
ntb_engine,setup_slack_ns,0.006832
ntb_engine,synth_cells,133988
ntb_engine,timed_endpoints,187647
ntb_engine,wire_length_um,2.09984e+06
