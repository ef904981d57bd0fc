name,figure,value
quadrant_matcher,bench_cycles_per_sample,8
quadrant_matcher,bench_latency_cycles,11
quadrant_matcher,cell_area_um2,105729
quadrant_matcher,core_area_um2,187004
quadrant_matcher,die_area_um2,196604
quadrant_matcher,excepted_endpoints,0
quadrant_matcher,exceptions,2
quadrant_matcher,hold_slack_ns,0.03048
quadrant_matcher,period_ns,12.5
quadrant_matcher,power_mw,11.4318
quadrant_matcher,setup_slack_ns,1.08827
quadrant_matcher,synth_cells,11999
quadrant_matcher,timed_endpoints,7214
quadrant_matcher,wire_length_um,484323
tracklet_trigger,bench_cycles_per_sample,8
tracklet_trigger,bench_latency_cycles,18
tracklet_trigger,cell_area_um2,305997
tracklet_trigger,core_area_um2,4.76675e+06
tracklet_trigger,die_area_um2,4.86e+06
tracklet_trigger,excepted_endpoints,6938
tracklet_trigger,exceptions,16
tracklet_trigger,hold_slack_ns,0.019018
tracklet_trigger,max_delays_ns,12.5
tracklet_trigger,period_ns,12.5
tracklet_trigger,power_mw,146.707
tracklet_trigger,setup_slack_ns,0.260409
tracklet_trigger,synth_cells,17582
tracklet_trigger,timed_endpoints,23802
tracklet_trigger,wire_length_um,3.05802e+06
tracklet_trigger_eco1,bench_cycles_per_sample,8
tracklet_trigger_eco1,bench_latency_cycles,18
tracklet_trigger_eco1,cell_area_um2,313278
tracklet_trigger_eco1,core_area_um2,4.76675e+06
tracklet_trigger_eco1,die_area_um2,4.86e+06
tracklet_trigger_eco1,excepted_endpoints,6986
tracklet_trigger_eco1,exceptions,16
tracklet_trigger_eco1,hold_slack_ns,0.001522
tracklet_trigger_eco1,max_delays_ns,12.5
tracklet_trigger_eco1,period_ns,12.5
tracklet_trigger_eco1,power_mw,146.946
tracklet_trigger_eco1,setup_slack_ns,0.261388
tracklet_trigger_eco1,synth_cells,17871
tracklet_trigger_eco1,timed_endpoints,23978
tracklet_trigger_eco1,wire_length_um,3.15032e+06
