name,figure,value
clew_dms,bench_cycles,10803
clew_dms,bench_idle_end_ns,172672
clew_dms,bench_idle_start_ns,5992.1
clew_dms,bench_load_end_ns,90032.2
clew_dms,bench_load_start_ns,58.3
clew_dms,bench_paced_end_ns,359987
clew_dms,bench_paced_start_ns,58.3
clew_dms,bench_pixels_per_clock,2
clew_dms,cell_area_um2,692509
clew_dms,core_area_um2,3.34012e+06
clew_dms,die_area_um2,3.42079e+06
clew_dms,excepted_endpoints,10254
clew_dms,exceptions,6
clew_dms,hold_slack_ns,0.036675
clew_dms,max_delays_ns,24.1665
clew_dms,period_ns,8.333
clew_dms,power_mw,65.7456
clew_dms,setup_slack_ns,0.494393
clew_dms,synth_cells,30197
clew_dms,timed_endpoints,33012
clew_dms,wire_length_um,3.25248e+06
