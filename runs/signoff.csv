name,figure,value
context_store,bench_completion_latency_cycles,8
context_store,bench_cycles,3419
context_store,bench_dealing_deviation,0
context_store,bench_headers_per_us,449.7
context_store,bench_hotspot_burst_cycles,29
context_store,bench_late_write_cases,830
context_store,bench_one_queue_idle_cycles,1
context_store,bench_staging_drain_headers,65
context_store,bench_window_end_ns,3749.1
context_store,bench_window_start_ns,749.4
context_store,cell_area_um2,6643.39
context_store,core_area_um2,35179.4
context_store,die_area_um2,36016.5
context_store,excepted_endpoints,4076
context_store,exceptions,6
context_store,hold_slack_ns,0.010418
context_store,max_delays_ns,1.111
context_store,period_ns,1.111
context_store,power_mw,69.6952
context_store,setup_slack_ns,-0.071655
context_store,synth_cells,29731
context_store,timed_endpoints,84698
context_store,wire_length_um,1.0391e+06
