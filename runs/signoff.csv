name,figure,value
giewont_mtb,bench_cycles_per_permutation,715
giewont_mtb,cell_area_um2,6169.85
giewont_mtb,core_area_um2,121534
giewont_mtb,die_area_um2,123137
giewont_mtb,excepted_endpoints,4
giewont_mtb,exceptions,6
giewont_mtb,hold_slack_ns,0.009893
giewont_mtb,max_delays_ns,10.888
giewont_mtb,period_ns,0.888
giewont_mtb,power_mw,143.839
giewont_mtb,setup_slack_ns,0.004832
giewont_mtb,synth_cells,21485
giewont_mtb,timed_endpoints,37392
giewont_mtb,wire_length_um,761500
hash_tile,bench_cycles_per_permutation,715
hash_tile,cell_area_um2,4535.18
hash_tile,core_area_um2,7926.29
hash_tile,die_area_um2,8326.83
hash_tile,excepted_endpoints,0
hash_tile,exceptions,2
hash_tile,hold_slack_ns,0.004774
hash_tile,period_ns,0.888
hash_tile,power_mw,10.0482
hash_tile,setup_slack_ns,0.017901
hash_tile,synth_cells,28046
hash_tile,timed_endpoints,14344
hash_tile,wire_length_um,227630
