name,figure,value
channel_group,bench_cycles_per_instant,264
channel_group,bench_idle_end_ns,503717
channel_group,bench_idle_start_ns,453716
channel_group,bench_lanes,4
channel_group,bench_load_end_ns,1.56104e+06
channel_group,bench_load_start_ns,1.21146e+06
channel_group,cell_area_um2,377216
channel_group,core_area_um2,1.80591e+06
channel_group,die_area_um2,1.82894e+06
channel_group,excepted_endpoints,0
channel_group,exceptions,4
channel_group,hold_slack_ns,0.080911
channel_group,period_ns,10
channel_group,power_mw,14.0198
channel_group,setup_slack_ns,0.915646
channel_group,synth_cells,29782
channel_group,timed_endpoints,9530
channel_group,wire_length_um,1.00178e+06
tuberose,bench_cycles_per_instant,264
tuberose,bench_idle_end_ns,503717
tuberose,bench_idle_start_ns,453716
tuberose,bench_lanes,4
tuberose,bench_load_end_ns,1.56104e+06
tuberose,bench_load_start_ns,1.21146e+06
tuberose,cell_area_um2,1.03913e+06
tuberose,core_area_um2,1.03789e+07
tuberose,cycles_per_instant_excess,8
tuberose,die_area_um2,1.54943e+07
tuberose,excepted_endpoints,7552
tuberose,exceptions,17
tuberose,hold_slack_ns,0.060442
tuberose,max_delays_ns,10
tuberose,period_ns,10
tuberose,power_mw,84.0821
tuberose,setup_slack_ns,0.065893
tuberose,synth_cells,44646
tuberose,timed_endpoints,36083
tuberose,wire_length_um,3.53778e+06
