name,figure,value
ntb_engine,bench_egress_gbps,358.5
ntb_engine,bench_egress_latency_cycles,8
ntb_engine,bench_ingress_gbps,358.5
ntb_engine,bench_saturate_from_ns,3884.5
ntb_engine,bench_saturate_to_ns,5669.5
ntb_engine,cell_area_um2,32221.9
ntb_engine,core_area_um2,98432.3
ntb_engine,die_area_um2,98432.3
ntb_engine,excepted_endpoints,36
ntb_engine,exceptions,10
ntb_engine,hold_slack_ns,0.001491
ntb_engine,max_delays_ns,0.5
ntb_engine,period_ns,0.714
ntb_engine,power_mw,235.261
ntb_engine,setup_slack_ns,0.004937
ntb_engine,synth_cells,145030
ntb_engine,timed_endpoints,194898
ntb_engine,wire_length_um,2.19966e+06
