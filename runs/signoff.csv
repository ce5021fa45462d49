name,figure,value
clew_dms,bench_cycles,10803
clew_dms,bench_idle_end_ns,172672
clew_dms,bench_idle_start_ns,5992.1
clew_dms,bench_load_end_ns,90032.2
clew_dms,bench_load_start_ns,58.3
clew_dms,bench_paced_end_ns,359987
clew_dms,bench_paced_start_ns,58.3
clew_dms,bench_pixels_per_clock,2
clew_dms,cell_area_um2,694529
clew_dms,core_area_um2,3.34012e+06
clew_dms,die_area_um2,3.42079e+06
clew_dms,excepted_endpoints,10254
clew_dms,exceptions,6
clew_dms,hold_slack_ns,0.052614
clew_dms,max_delays_ns,24.1665
clew_dms,period_ns,8.333
clew_dms,power_mw,65.9454
clew_dms,setup_slack_ns,1.24761
clew_dms,synth_cells,30040
clew_dms,timed_endpoints,33012
clew_dms,wire_length_um,3.22575e+06
clew_dms_133,bench_cycles,10803
clew_dms_133,bench_idle_end_ns,155392
clew_dms_133,bench_idle_start_ns,5392.5
clew_dms_133,bench_load_end_ns,81022.5
clew_dms_133,bench_load_start_ns,52.5
clew_dms_133,bench_paced_end_ns,323962
clew_dms_133,bench_paced_start_ns,52.5
clew_dms_133,bench_pixels_per_clock,2
clew_dms_133,cell_area_um2,694529
clew_dms_133,core_area_um2,3.34012e+06
clew_dms_133,die_area_um2,3.42079e+06
clew_dms_133,excepted_endpoints,10254
clew_dms_133,exceptions,6
clew_dms_133,hold_slack_ns,0.052614
clew_dms_133,max_delays_ns,23.75
clew_dms_133,period_ns,7.5
clew_dms_133,power_mw,73.2771
clew_dms_133,setup_slack_ns,0.414615
clew_dms_133,synth_cells,30040
clew_dms_133,timed_endpoints,33012
clew_dms_133,wire_length_um,3.22575e+06
