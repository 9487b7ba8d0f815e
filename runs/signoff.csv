name,figure,value
slic_engine,bench_cycles,115875
slic_engine,bench_full_end_ns,36703.7
slic_engine,bench_full_gpix_s,4.491
slic_engine,bench_full_start_ns,1143.7
slic_engine,bench_half_end_ns,102899
slic_engine,bench_half_gpix_s,2.2496
slic_engine,bench_half_start_ns,61925.5
slic_engine,bench_idle_end_ns,61887.3
slic_engine,bench_idle_gpix_s,0
slic_engine,bench_idle_start_ns,58331.3
slic_engine,bench_throughput_gpix_s,4.5082
slic_engine,cell_area_um2,11899.6
slic_engine,core_area_um2,141746
slic_engine,die_area_um2,141746
slic_engine,excepted_endpoints,16
slic_engine,exceptions,3
slic_engine,hold_slack_ns,0.005033
slic_engine,period_ns,0.889
slic_engine,power_mw,200.808
slic_engine,setup_slack_ns,-0.057714
slic_engine,synth_cells,46466
slic_engine,timed_endpoints,80959
slic_engine,wire_length_um,1.45694e+06
slic_tile,bench_cycles,115875
slic_tile,bench_full_end_ns,36703.7
slic_tile,bench_full_gpix_s,4.491
slic_tile,bench_full_start_ns,1143.7
slic_tile,bench_half_end_ns,102899
slic_tile,bench_half_gpix_s,2.2496
slic_tile,bench_half_start_ns,61925.5
slic_tile,bench_idle_end_ns,61887.3
slic_tile,bench_idle_gpix_s,0
slic_tile,bench_idle_start_ns,58331.3
slic_tile,bench_throughput_gpix_s,4.5082
slic_tile,cell_area_um2,4824.19
slic_tile,core_area_um2,7642.25
slic_tile,die_area_um2,8050.49
slic_tile,excepted_endpoints,0
slic_tile,exceptions,1
slic_tile,hold_slack_ns,0.006449
slic_tile,period_ns,0.889
slic_tile,power_mw,11.4096
slic_tile,setup_slack_ns,0.009578
slic_tile,synth_cells,30765
slic_tile,timed_endpoints,26470
slic_tile,wire_length_um,148828
