name,figure,value
channel_group,bench_cycles_per_instant,264
channel_group,bench_idle_end_ns,503717
channel_group,bench_idle_start_ns,453716
channel_group,bench_lanes,4
channel_group,bench_load_end_ns,1.5614e+06
channel_group,bench_load_start_ns,1.21146e+06
channel_group,cell_area_um2,382653
channel_group,core_area_um2,1.81207e+06
channel_group,die_area_um2,1.83514e+06
channel_group,excepted_endpoints,0
channel_group,exceptions,4
channel_group,hold_slack_ns,0.068231
channel_group,period_ns,10
channel_group,power_mw,14.0753
channel_group,setup_slack_ns,0.364057
channel_group,synth_cells,30355
channel_group,timed_endpoints,9558
channel_group,wire_length_um,1.01948e+06
