name,figure,value
cgra_tile,bench_cycles,526
cgra_tile,bench_macs_per_cycle,16
cgra_tile,bench_results_per_cycle,4
cgra_tile,bench_samples_per_cycle,4
cgra_tile,cell_area_um2,3508.31
cgra_tile,core_area_um2,4777.57
cgra_tile,die_area_um2,5080.84
cgra_tile,die_side_difference_um,0
cgra_tile,excepted_endpoints,0
cgra_tile,exceptions,2
cgra_tile,hold_slack_ns,0.005518
cgra_tile,period_ns,0.833
cgra_tile,power_mw,2.60843
cgra_tile,setup_slack_ns,0.012022
cgra_tile,synth_cells,18698
cgra_tile,timed_endpoints,15774
cgra_tile,wire_length_um,149367
cgra_top,bench_cycles,526
cgra_top,bench_macs_per_cycle,16
cgra_top,bench_results_per_cycle,4
cgra_top,bench_samples_per_cycle,4
cgra_top,cell_area_um2,2935.16
cgra_top,core_area_um2,109198
cgra_top,die_area_um2,110631
cgra_top,die_aspect_ratio,1.02632
cgra_top,excepted_endpoints,352
cgra_top,exceptions,18
cgra_top,hold_slack_ns,0.004946
cgra_top,max_delays_ns,4.833
cgra_top,period_ns,0.833
cgra_top,power_mw,46.9829
cgra_top,setup_slack_ns,0.003719
cgra_top,synth_cells,12805
cgra_top,timed_endpoints,24688
cgra_top,wire_length_um,210160
