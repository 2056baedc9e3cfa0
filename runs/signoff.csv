name,figure,value
rics,bench_line_cycles,33446
rics,cell_area_um2,689171
rics,core_area_um2,3.30319e+06
rics,die_area_um2,3.41348e+06
rics,excepted_endpoints,2889
rics,exceptions,35
rics,hold_slack_ns,0.063431
rics,max_delays_ns,80.833
rics,period_ns,8.333
rics,power_mw,50.4005
rics,setup_slack_ns,1.05446
rics,synth_cells,30594
rics,timed_endpoints,23078
rics,wire_length_um,2.16558e+06
rics_133,bench_line_cycles,33446
rics_133,cell_area_um2,689171
rics_133,core_area_um2,3.30319e+06
rics_133,die_area_um2,3.41348e+06
rics_133,excepted_endpoints,2889
rics_133,exceptions,35
rics_133,hold_slack_ns,0.063431
rics_133,max_delays_ns,80
rics_133,period_ns,7.5
rics_133,power_mw,55.2949
rics_133,setup_slack_ns,0.246465
rics_133,synth_cells,30594
rics_133,timed_endpoints,23078
rics_133,wire_length_um,2.16558e+06
rics_133_eco2,bench_line_cycles,33446
rics_133_eco2,cell_area_um2,687171
rics_133_eco2,core_area_um2,3.30319e+06
rics_133_eco2,die_area_um2,3.41348e+06
rics_133_eco2,excepted_endpoints,3029
rics_133_eco2,exceptions,35
rics_133_eco2,hold_slack_ns,0.061603
rics_133_eco2,max_delays_ns,80
rics_133_eco2,period_ns,7.5
rics_133_eco2,power_mw,54.9428
rics_133_eco2,setup_slack_ns,0.26122
rics_133_eco2,synth_cells,30669
rics_133_eco2,timed_endpoints,23306
rics_133_eco2,wire_length_um,2.1576e+06
rics_eco2,bench_line_cycles,33446
rics_eco2,cell_area_um2,687171
rics_eco2,core_area_um2,3.30319e+06
rics_eco2,die_area_um2,3.41348e+06
rics_eco2,excepted_endpoints,3029
rics_eco2,exceptions,35
rics_eco2,hold_slack_ns,0.061603
rics_eco2,max_delays_ns,80.833
rics_eco2,period_ns,8.333
rics_eco2,power_mw,50.0837
rics_eco2,setup_slack_ns,1.06922
rics_eco2,synth_cells,30669
rics_eco2,timed_endpoints,23306
rics_eco2,wire_length_um,2.1576e+06
