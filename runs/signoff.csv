name,figure,value
fxd,bench_cycles,28888
fxd,bench_ingress_gbps,108.84
fxd,bench_latency_cycles,12
fxd,bench_payload_gbps,103.92
fxd,bench_traffic_end_ns,33226.1
fxd,bench_traffic_start_ns,27897.7
fxd,cell_area_um2,14933.2
fxd,core_area_um2,36708.9
fxd,die_area_um2,38429.6
fxd,excepted_endpoints,336
fxd,exceptions,10
fxd,hold_slack_ns,0.007219
fxd,max_delays_ns,11.176
fxd,period_ns,1.176
fxd,power_mw,91.9223
fxd,setup_slack_ns,0.031089
fxd,synth_cells,81982
fxd,timed_endpoints,65021
fxd,wire_length_um,950852
fxd_eco,bench_cycles,28888
fxd_eco,bench_ingress_gbps,108.84
fxd_eco,bench_latency_cycles,12
fxd_eco,bench_payload_gbps,103.92
fxd_eco,bench_traffic_end_ns,33226.1
fxd_eco,bench_traffic_start_ns,27897.7
fxd_eco,cell_area_um2,14962.2
fxd_eco,core_area_um2,36708.9
fxd_eco,die_area_um2,38429.6
fxd_eco,excepted_endpoints,336
fxd_eco,exceptions,10
fxd_eco,hold_slack_ns,0.006577
fxd_eco,max_delays_ns,11.176
fxd_eco,period_ns,1.176
fxd_eco,power_mw,91.9917
fxd_eco,setup_slack_ns,0.028599
fxd_eco,synth_cells,81708
fxd_eco,timed_endpoints,65057
fxd_eco,wire_length_um,958110
