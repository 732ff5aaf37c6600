name,figure,value
grenadier,bench_cycles,11859
grenadier,bench_cycles_per_block,256
grenadier,bench_idle_end_ns,2779
grenadier,bench_idle_start_ns,112
grenadier,bench_latency_cycles,621
grenadier,bench_steady_end_ns,10020
grenadier,bench_steady_start_ns,689
grenadier,cell_area_um2,1655.88
grenadier,core_area_um2,20393.9
grenadier,die_area_um2,21052.9
grenadier,die_aspect,1.97906
grenadier,excepted_endpoints,200
grenadier,exceptions,8
grenadier,hold_slack_ns,0.005011
grenadier,max_delays_ns,1.68889
grenadier,period_ns,0.88889
grenadier,power_mw,79.2922
grenadier,setup_slack_ns,0
grenadier,synth_cells,10357
grenadier,timed_endpoints,8660
grenadier,wire_length_um,77828.9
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
