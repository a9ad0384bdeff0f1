name,figure,value
padauk_lora,bench_cycles_per_token,2057
padauk_lora,bench_latency_cycles,13
padauk_lora,cell_area_um2,9880.46
padauk_lora,core_area_um2,45722.9
padauk_lora,die_area_um2,48372.9
padauk_lora,excepted_endpoints,196
padauk_lora,exceptions,14
padauk_lora,hold_slack_ns,0.011027
padauk_lora,max_delays_ns,0.8333
padauk_lora,period_ns,0.8333
padauk_lora,power_mw,91.4471
padauk_lora,setup_slack_ns,0.038807
padauk_lora,synth_cells,56006
padauk_lora,timed_endpoints,50610
padauk_lora,wire_length_um,513045
padauk_lora_eco,bench_cycles_per_token,2057
padauk_lora_eco,bench_latency_cycles,13
padauk_lora_eco,cell_area_um2,9880.46
padauk_lora_eco,core_area_um2,45722.9
padauk_lora_eco,die_area_um2,48372.9
padauk_lora_eco,excepted_endpoints,196
padauk_lora_eco,exceptions,14
padauk_lora_eco,hold_slack_ns,0.011027
padauk_lora_eco,max_delays_ns,0.8333
padauk_lora_eco,period_ns,0.8333
padauk_lora_eco,power_mw,90.9185
padauk_lora_eco,setup_slack_ns,0.036426
padauk_lora_eco,synth_cells,55858
padauk_lora_eco,timed_endpoints,50612
padauk_lora_eco,wire_length_um,514307
