name,figure,value
padauk_lora,bench_cycles_per_token,2057
padauk_lora,bench_latency_cycles,13
padauk_lora,cell_area_um2,9689.3
padauk_lora,core_area_um2,45722.9
padauk_lora,die_area_um2,48372.9
padauk_lora,excepted_endpoints,196
padauk_lora,exceptions,14
padauk_lora,hold_slack_ns,0.009757
padauk_lora,max_delays_ns,0.8333
padauk_lora,period_ns,0.8333
padauk_lora,power_mw,90.2527
padauk_lora,setup_slack_ns,0.026397
padauk_lora,synth_cells,55915
padauk_lora,timed_endpoints,50390
padauk_lora,wire_length_um,490365
padauk_lora_eco,bench_cycles_per_token,2057
padauk_lora_eco,bench_latency_cycles,13
padauk_lora_eco,cell_area_um2,9708.36
padauk_lora_eco,core_area_um2,45722.9
padauk_lora_eco,die_area_um2,48372.9
padauk_lora_eco,excepted_endpoints,196
padauk_lora_eco,exceptions,14
padauk_lora_eco,hold_slack_ns,0.009757
padauk_lora_eco,max_delays_ns,0.8333
padauk_lora_eco,period_ns,0.8333
padauk_lora_eco,power_mw,90.2901
padauk_lora_eco,setup_slack_ns,0.027043
padauk_lora_eco,synth_cells,56006
padauk_lora_eco,timed_endpoints,50458
padauk_lora_eco,wire_length_um,492497
