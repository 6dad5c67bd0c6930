name,figure,value
mrs_tile,bench_cycles_per_coefficient,11
mrs_tile,bench_latency_cycles,408
mrs_tile,bench_steady_from_ns,22114.8
mrs_tile,bench_steady_to_ns,25460.1
mrs_tile,cell_area_um2,4451.52
mrs_tile,core_area_um2,6851.65
mrs_tile,die_area_um2,7059.27
mrs_tile,excepted_endpoints,0
mrs_tile,exceptions,2
mrs_tile,hold_slack_ns,0.005564
mrs_tile,period_ns,0.889
mrs_tile,power_mw,3.24769
mrs_tile,setup_slack_ns,0.011386
mrs_tile,synth_cells,29412
mrs_tile,timed_endpoints,15472
mrs_tile,wire_length_um,139124
