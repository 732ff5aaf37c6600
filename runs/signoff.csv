name,figure,value
grenadier,bench_cycles,11859
grenadier,bench_cycles_per_block,256
grenadier,bench_idle_end_ns,2779
grenadier,bench_idle_start_ns,112
grenadier,bench_latency_cycles,621
grenadier,bench_steady_end_ns,10020
grenadier,bench_steady_start_ns,689
grenadier,cell_area_um2,1686.37
grenadier,core_area_um2,20393.9
grenadier,die_area_um2,21052.9
grenadier,die_aspect,1.97906
grenadier,excepted_endpoints,212
grenadier,exceptions,8
grenadier,hold_slack_ns,0.00142
grenadier,max_delays_ns,1.68889
grenadier,period_ns,0.88889
grenadier,power_mw,79.5145
grenadier,setup_slack_ns,0
grenadier,synth_cells,10578
grenadier,timed_endpoints,8708
grenadier,wire_length_um,82707.5
grenadier_stage,bench_cycles,11859
grenadier_stage,bench_cycles_per_block,256
grenadier_stage,bench_idle_end_ns,2779
grenadier_stage,bench_idle_start_ns,112
grenadier_stage,bench_latency_cycles,621
grenadier_stage,bench_steady_end_ns,10020
grenadier_stage,bench_steady_start_ns,689
grenadier_stage,cell_area_um2,7167.21
grenadier_stage,core_area_um2,13153.9
grenadier_stage,die_area_um2,13681.5
grenadier_stage,excepted_endpoints,0
grenadier_stage,exceptions,2
grenadier_stage,hold_slack_ns,0.00644
grenadier_stage,period_ns,0.88889
grenadier_stage,power_mw,62.6729
grenadier_stage,setup_slack_ns,0.014126
grenadier_stage,synth_cells,62459
grenadier_stage,timed_endpoints,27976
grenadier_stage,wire_length_um,169369
grenadier_stage_square,bench_cycles,12419
grenadier_stage_square,bench_cycles_per_block,256
grenadier_stage_square,bench_idle_end_ns,2779
grenadier_stage_square,bench_idle_start_ns,112
grenadier_stage_square,bench_latency_cycles,1180
grenadier_stage_square,bench_steady_end_ns,10517
grenadier_stage_square,bench_steady_start_ns,1186
grenadier_stage_square,cell_area_um2,7172.82
grenadier_stage_square,core_area_um2,12353.3
grenadier_stage_square,die_area_um2,12838.5
grenadier_stage_square,excepted_endpoints,0
grenadier_stage_square,exceptions,2
grenadier_stage_square,hold_slack_ns,0.000723
grenadier_stage_square,period_ns,0.88889
grenadier_stage_square,power_mw,61.6147
grenadier_stage_square,setup_slack_ns,0.01422
grenadier_stage_square,synth_cells,62459
grenadier_stage_square,timed_endpoints,27976
grenadier_stage_square,wire_length_um,163752
grenadier_two_stage,bench_cycles,12419
grenadier_two_stage,bench_cycles_per_block,256
grenadier_two_stage,bench_idle_end_ns,2779
grenadier_two_stage,bench_idle_start_ns,112
grenadier_two_stage,bench_latency_cycles,1180
grenadier_two_stage,bench_steady_end_ns,10517
grenadier_two_stage,bench_steady_start_ns,1186
grenadier_two_stage,cell_area_um2,2313.79
grenadier_two_stage,core_area_um2,36304.3
grenadier_two_stage,die_area_um2,37182.1
grenadier_two_stage,die_aspect,1.98422
grenadier_two_stage,excepted_endpoints,212
grenadier_two_stage,exceptions,9
grenadier_two_stage,hold_slack_ns,0.008506
grenadier_two_stage,max_delays_ns,1.68889
grenadier_two_stage,period_ns,0.88889
grenadier_two_stage,power_mw,142.597
grenadier_two_stage,setup_slack_ns,0.004561
grenadier_two_stage,synth_cells,14627
grenadier_two_stage,timed_endpoints,12078
grenadier_two_stage,wire_length_um,108455
