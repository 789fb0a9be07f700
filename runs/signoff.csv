name,figure,value
kvc_engine,bench_get_hit_latency,14
kvc_engine,bench_hot_key_rate,1
kvc_engine,bench_one_word_rate,1
kvc_engine,bench_set_only_rate,0.6406
kvc_engine,bench_two_word_rate,0.5
kvc_engine,cell_area_um2,18513.9
kvc_engine,core_area_um2,163824
kvc_engine,die_area_um2,167349
kvc_engine,excepted_endpoints,2802
kvc_engine,exceptions,16
kvc_engine,hold_slack_ns,-0.030156
kvc_engine,max_delays_ns,0.943
kvc_engine,period_ns,0.943
kvc_engine,power_mw,229.088
kvc_engine,setup_slack_ns,-0.118304
kvc_engine,synth_cells,89858
kvc_engine,timed_endpoints,115822
kvc_engine,wire_length_um,1.88662e+06
kvc_engine_eco,bench_get_hit_latency,14
kvc_engine_eco,bench_hot_key_rate,1
kvc_engine_eco,bench_one_word_rate,0.9999
kvc_engine_eco,bench_set_only_rate,0.6406
kvc_engine_eco,bench_two_word_rate,0.5
kvc_engine_eco,cell_area_um2,17551.6
kvc_engine_eco,core_area_um2,163824
kvc_engine_eco,die_area_um2,167349
kvc_engine_eco,excepted_endpoints,2802
kvc_engine_eco,exceptions,16
kvc_engine_eco,hold_slack_ns,-0.088689
kvc_engine_eco,max_delays_ns,0.943
kvc_engine_eco,period_ns,0.943
kvc_engine_eco,power_mw,230.35
kvc_engine_eco,setup_slack_ns,-3.22951
kvc_engine_eco,synth_cells,87068
kvc_engine_eco,timed_endpoints,111782
kvc_engine_eco,wire_length_um,1.9182e+06
kvc_shard,bench_get_hit_latency,14
kvc_shard,bench_hot_key_rate,1
kvc_shard,bench_one_word_rate,1
kvc_shard,bench_set_only_rate,0.6406
kvc_shard,bench_two_word_rate,0.5
kvc_shard,cell_area_um2,4368.26
kvc_shard,core_area_um2,10829.2
kvc_shard,die_area_um2,11284.2
kvc_shard,excepted_endpoints,0
kvc_shard,exceptions,2
kvc_shard,hold_slack_ns,0.001668
kvc_shard,period_ns,0.943
kvc_shard,power_mw,17.8002
kvc_shard,setup_slack_ns,0.034203
kvc_shard,synth_cells,20811
kvc_shard,timed_endpoints,28052
kvc_shard,wire_length_um,229790
kvc_shard_eco,bench_get_hit_latency,14
kvc_shard_eco,bench_hot_key_rate,1
kvc_shard_eco,bench_one_word_rate,1
kvc_shard_eco,bench_set_only_rate,0.6406
kvc_shard_eco,bench_two_word_rate,0.5
kvc_shard_eco,cell_area_um2,4373.01
kvc_shard_eco,core_area_um2,10829.2
kvc_shard_eco,die_area_um2,11284.2
kvc_shard_eco,excepted_endpoints,0
kvc_shard_eco,exceptions,2
kvc_shard_eco,hold_slack_ns,0.005296
kvc_shard_eco,period_ns,0.943
kvc_shard_eco,power_mw,17.9028
kvc_shard_eco,setup_slack_ns,0.022529
kvc_shard_eco,synth_cells,20811
kvc_shard_eco,timed_endpoints,28052
kvc_shard_eco,wire_length_um,229777
