name,figure,value
havant_sltx,bench_re_beats_per_kcycle,1000
havant_sltx,bench_re_beats_per_kcycle_min,1000
havant_sltx,cell_area_um2,16807.9
havant_sltx,core_area_um2,45854.6
havant_sltx,die_area_um2,47328.9
havant_sltx,excepted_endpoints,4944
havant_sltx,exceptions,22
havant_sltx,hold_slack_ns,0.001404
havant_sltx,max_delays_ns,13.4042
havant_sltx,period_ns,0.9042
havant_sltx,power_mw,64.6351
havant_sltx,setup_slack_ns,0.011214
havant_sltx,synth_cells,98756
havant_sltx,timed_endpoints,82401
havant_sltx,wire_length_um,797777
