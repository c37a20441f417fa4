name,figure,value
port_scheduler,bench_frame_cycles,4858
port_scheduler,bench_grant_latency_cycles,13
port_scheduler,cell_area_um2,437622
port_scheduler,core_area_um2,1.17607e+06
port_scheduler,die_area_um2,1.19463e+06
port_scheduler,excepted_endpoints,12288
port_scheduler,exceptions,35
port_scheduler,hold_slack_ns,0.065453
port_scheduler,max_delays_ns,9.43
port_scheduler,period_ns,8.51
port_scheduler,power_mw,29.4635
port_scheduler,setup_slack_ns,0.304722
port_scheduler,synth_cells,22660
port_scheduler,timed_endpoints,31106
port_scheduler,wire_length_um,1.50706e+06
port_scheduler_128,bench_frame_cycles,4858
port_scheduler_128,bench_grant_latency_cycles,13
port_scheduler_128,cell_area_um2,545082
port_scheduler_128,core_area_um2,1.36255e+06
port_scheduler_128,die_area_um2,1.38252e+06
port_scheduler_128,excepted_endpoints,15488
port_scheduler_128,exceptions,35
port_scheduler_128,hold_slack_ns,0.082307
port_scheduler_128,max_delays_ns,9.43
port_scheduler_128,period_ns,8.51
port_scheduler_128,power_mw,37.139
port_scheduler_128,setup_slack_ns,0.313685
port_scheduler_128,synth_cells,29002
port_scheduler_128,timed_endpoints,38271
port_scheduler_128,wire_length_um,2.08705e+06
upstream_shaper,bench_frame_cycles,4858
upstream_shaper,bench_grant_latency_cycles,13
upstream_shaper,cell_area_um2,181161
upstream_shaper,core_area_um2,7.85978e+06
upstream_shaper,die_area_um2,7.92286e+06
upstream_shaper,excepted_endpoints,5210
upstream_shaper,exceptions,17
upstream_shaper,hold_slack_ns,0.096459
upstream_shaper,max_delays_ns,6.43
upstream_shaper,period_ns,8.51
upstream_shaper,power_mw,133.979
upstream_shaper,setup_slack_ns,0.220086
upstream_shaper,synth_cells,6810
upstream_shaper,timed_endpoints,13942
upstream_shaper,wire_length_um,1.84773e+06
upstream_shaper_128,bench_frame_cycles,4858
upstream_shaper_128,bench_grant_latency_cycles,13
upstream_shaper_128,cell_area_um2,185160
upstream_shaper_128,core_area_um2,8.9324e+06
upstream_shaper_128,die_area_um2,8.99963e+06
upstream_shaper_128,excepted_endpoints,5210
upstream_shaper_128,exceptions,17
upstream_shaper_128,hold_slack_ns,0.107537
upstream_shaper_128,max_delays_ns,6.43
upstream_shaper_128,period_ns,8.51
upstream_shaper_128,power_mw,164.796
upstream_shaper_128,setup_slack_ns,0.406827
upstream_shaper_128,synth_cells,6810
upstream_shaper_128,timed_endpoints,13942
upstream_shaper_128,wire_length_um,1.96791e+06
