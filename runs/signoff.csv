name,figure,value
grunion_vru,bench_batches_per_kcycle,999
grunion_vru,bench_idle_from_ns,156
grunion_vru,bench_idle_to_ns,3712
grunion_vru,bench_latency_cycles,22
grunion_vru,bench_steady_from_ns,590
grunion_vru,bench_steady_to_ns,3324
grunion_vru,cell_area_um2,14489.3
grunion_vru,core_area_um2,51160.1
grunion_vru,die_area_um2,53477.1
grunion_vru,excepted_endpoints,7851
grunion_vru,exceptions,22
grunion_vru,hold_slack_ns,7.3e-05
grunion_vru,max_delays_ns,10.8889
grunion_vru,period_ns,0.8889
grunion_vru,power_mw,96.1931
grunion_vru,setup_slack_ns,0.011706
grunion_vru,synth_cells,96002
grunion_vru,timed_endpoints,70950
grunion_vru,wire_length_um,1.03809e+06
