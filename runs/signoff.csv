name,figure,value
grunion_vru,bench_batches_per_kcycle,999
grunion_vru,bench_idle_from_ns,156
grunion_vru,bench_idle_to_ns,3712
grunion_vru,bench_latency_cycles,22
grunion_vru,bench_steady_from_ns,590
grunion_vru,bench_steady_to_ns,3324
grunion_vru,cell_area_um2,15544.9
grunion_vru,core_area_um2,50861.3
grunion_vru,die_area_um2,53323.1
grunion_vru,excepted_endpoints,8808
grunion_vru,exceptions,22
grunion_vru,hold_slack_ns,-0.042029
grunion_vru,max_delays_ns,10.8889
grunion_vru,period_ns,0.8889
grunion_vru,power_mw,101.196
grunion_vru,setup_slack_ns,-0.061318
grunion_vru,synth_cells,96066
grunion_vru,timed_endpoints,70914
grunion_vru,wire_length_um,901252
