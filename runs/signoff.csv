name,figure,value
ludvika_rtag,bench_hits_per_kcycle,1000
ludvika_rtag,bench_latency_max_cycles,2732
ludvika_rtag,bench_steady_from_ns,79673
ludvika_rtag,bench_steady_to_ns,214816
ludvika_rtag,cell_area_um2,574232
ludvika_rtag,core_area_um2,8.86264e+06
ludvika_rtag,die_area_um2,8.99e+06
ludvika_rtag,excepted_endpoints,772
ludvika_rtag,exceptions,10
ludvika_rtag,hold_slack_ns,0.083058
ludvika_rtag,max_delays_ns,10
ludvika_rtag,period_ns,10.152
ludvika_rtag,power_mw,137.729
ludvika_rtag,setup_slack_ns,0.025247
ludvika_rtag,synth_cells,32603
ludvika_rtag,timed_endpoints,53092
ludvika_rtag,wire_length_um,3.66317e+06
