name,figure,value
csw_chip,bench_latency_max_ns,2282
csw_chip,bench_latency_min_ns,2282
csw_chip,bench_throughput_kcps,7547
csw_chip,bench_window_passes,240
csw_chip,bench_window_slots,40
csw_chip,cell_area_um2,2.17986e+06
csw_chip,core_area_um2,4.99111e+06
csw_chip,die_area_um2,9.19996e+06
csw_chip,excepted_endpoints,3691
csw_chip,exceptions,27
csw_chip,hold_slack_ns,-0.944513
csw_chip,max_delays_ns,8.333
csw_chip,period_ns,8.333
csw_chip,power_mw,176.024
csw_chip,setup_slack_ns,-2.24724
csw_chip,synth_cells,81329
csw_chip,timed_endpoints,133893
csw_chip,wire_length_um,1.07905e+07
