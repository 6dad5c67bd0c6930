name,figure,value
moorea_mrs,bench_cycles_per_coefficient,11
moorea_mrs,bench_latency_cycles,408
moorea_mrs,bench_steady_from_ns,22114.8
moorea_mrs,bench_steady_to_ns,25460.1
moorea_mrs,cell_area_um2,1247.65
moorea_mrs,core_area_um2,132688
moorea_mrs,die_area_um2,134964
moorea_mrs,excepted_endpoints,164
moorea_mrs,exceptions,22
moorea_mrs,hold_slack_ns,0.002793
moorea_mrs,max_delays_ns,0.889
moorea_mrs,period_ns,0.889
moorea_mrs,power_mw,177.01
moorea_mrs,setup_slack_ns,0.038913
moorea_mrs,synth_cells,5397
moorea_mrs,timed_endpoints,12272
moorea_mrs,wire_length_um,83769.7
moorea_mrs-eco,bench_cycles_per_coefficient,11
moorea_mrs-eco,bench_latency_cycles,408
moorea_mrs-eco,bench_steady_from_ns,25717
moorea_mrs-eco,bench_steady_to_ns,29062.3
moorea_mrs-eco,cell_area_um2,1358.8
moorea_mrs-eco,core_area_um2,132688
moorea_mrs-eco,die_area_um2,134964
moorea_mrs-eco,excepted_endpoints,296
moorea_mrs-eco,exceptions,22
moorea_mrs-eco,hold_slack_ns,0.002851
moorea_mrs-eco,max_delays_ns,0.889
moorea_mrs-eco,period_ns,0.889
moorea_mrs-eco,power_mw,177.166
moorea_mrs-eco,setup_slack_ns,0.021807
moorea_mrs-eco,synth_cells,6078
moorea_mrs-eco,timed_endpoints,12820
moorea_mrs-eco,wire_length_um,90360.1
mrs_tile,bench_cycles_per_coefficient,11
mrs_tile,bench_latency_cycles,408
mrs_tile,bench_steady_from_ns,22114.8
mrs_tile,bench_steady_to_ns,25460.1
mrs_tile,cell_area_um2,4247.96
mrs_tile,core_area_um2,6851.65
mrs_tile,die_area_um2,7059.27
mrs_tile,excepted_endpoints,0
mrs_tile,exceptions,2
mrs_tile,hold_slack_ns,0.005318
mrs_tile,period_ns,0.889
mrs_tile,power_mw,10.8852
mrs_tile,setup_slack_ns,0.012824
mrs_tile,synth_cells,29419
mrs_tile,timed_endpoints,15472
mrs_tile,wire_length_um,136514
