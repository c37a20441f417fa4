name,figure,value
port_scheduler,bench_frame_cycles,4858
port_scheduler,bench_grant_latency_cycles,13
port_scheduler,cell_area_um2,439375
port_scheduler,core_area_um2,1.17607e+06
port_scheduler,die_area_um2,1.19463e+06
port_scheduler,excepted_endpoints,12320
port_scheduler,exceptions,35
port_scheduler,hold_slack_ns,0.076248
port_scheduler,max_delays_ns,9.43
port_scheduler,period_ns,8.51
port_scheduler,power_mw,29.5233
port_scheduler,setup_slack_ns,0.293557
port_scheduler,synth_cells,22807
port_scheduler,timed_endpoints,31178
port_scheduler,wire_length_um,1.51977e+06
port_scheduler_128,bench_frame_cycles,4858
port_scheduler_128,bench_grant_latency_cycles,13
port_scheduler_128,cell_area_um2,543687
port_scheduler_128,core_area_um2,1.36255e+06
port_scheduler_128,die_area_um2,1.38252e+06
port_scheduler_128,excepted_endpoints,15528
port_scheduler_128,exceptions,35
port_scheduler_128,hold_slack_ns,0.069969
port_scheduler_128,max_delays_ns,9.43
port_scheduler_128,period_ns,8.51
port_scheduler_128,power_mw,37.0521
port_scheduler_128,setup_slack_ns,0.223127
port_scheduler_128,synth_cells,28972
port_scheduler_128,timed_endpoints,38347
port_scheduler_128,wire_length_um,2.03611e+06
upstream_shaper,bench_frame_cycles,4858
upstream_shaper,bench_grant_latency_cycles,13
upstream_shaper,cell_area_um2,181269
upstream_shaper,core_area_um2,7.85978e+06
upstream_shaper,die_area_um2,7.92286e+06
upstream_shaper,excepted_endpoints,5250
upstream_shaper,exceptions,17
upstream_shaper,hold_slack_ns,0.077599
upstream_shaper,max_delays_ns,6.43
upstream_shaper,period_ns,8.51
upstream_shaper,power_mw,134.094
upstream_shaper,setup_slack_ns,0.17309
upstream_shaper,synth_cells,6810
upstream_shaper,timed_endpoints,13962
upstream_shaper,wire_length_um,1.83965e+06
upstream_shaper_128,bench_frame_cycles,4858
upstream_shaper_128,bench_grant_latency_cycles,13
upstream_shaper_128,cell_area_um2,183978
upstream_shaper_128,core_area_um2,8.9324e+06
upstream_shaper_128,die_area_um2,8.99963e+06
upstream_shaper_128,excepted_endpoints,5210
upstream_shaper_128,exceptions,17
upstream_shaper_128,hold_slack_ns,0.089794
upstream_shaper_128,max_delays_ns,6.43
upstream_shaper_128,period_ns,8.51
upstream_shaper_128,power_mw,164.444
upstream_shaper_128,setup_slack_ns,0.32711
upstream_shaper_128,synth_cells,6810
upstream_shaper_128,timed_endpoints,13942
upstream_shaper_128,wire_length_um,1.96672e+06
