name,figure,value
grunion_vru,bench_batches_per_kcycle,999
grunion_vru,bench_idle_from_ns,274
grunion_vru,bench_idle_to_ns,3830
grunion_vru,bench_latency_cycles,21
grunion_vru,bench_steady_from_ns,708
grunion_vru,bench_steady_to_ns,3441
grunion_vru,cell_area_um2,14669.8
grunion_vru,core_area_um2,51160.1
grunion_vru,die_area_um2,53477.1
grunion_vru,excepted_endpoints,7913
grunion_vru,exceptions,22
grunion_vru,hold_slack_ns,-0.002646
grunion_vru,max_delays_ns,10.8889
grunion_vru,period_ns,0.8889
grunion_vru,power_mw,95.4056
grunion_vru,setup_slack_ns,0.006982
grunion_vru,synth_cells,96291
grunion_vru,timed_endpoints,71047
grunion_vru,wire_length_um,1.05481e+06
