name,figure,value
tfu,bench_cycles,4099
tfu,bench_latency_cycles,9
tfu,bench_quads32_per_kcycle,1000
tfu,bench_quads64_per_kcycle,500
tfu,cell_area_um2,7067.06
tfu,core_area_um2,19750.2
tfu,die_area_um2,21056.8
tfu,excepted_endpoints,0
tfu,exceptions,4
tfu,hold_slack_ns,0.004055
tfu,period_ns,0.889
tfu,power_mw,45.285
tfu,setup_slack_ns,0.048488
tfu,synth_cells,45545
tfu,timed_endpoints,32516
tfu,wire_length_um,414498
tfu_eco,bench_cycles,4099
tfu_eco,bench_latency_cycles,9
tfu_eco,bench_quads32_per_kcycle,1000
tfu_eco,bench_quads64_per_kcycle,500
tfu_eco,cell_area_um2,7153.08
tfu_eco,core_area_um2,19750.2
tfu_eco,die_area_um2,21056.8
tfu_eco,excepted_endpoints,0
tfu_eco,exceptions,4
tfu_eco,hold_slack_ns,0.002536
tfu_eco,period_ns,0.889
tfu_eco,power_mw,45.3303
tfu_eco,setup_slack_ns,0.009146
tfu_eco,synth_cells,46160
tfu_eco,timed_endpoints,32516
tfu_eco,wire_length_um,425225
