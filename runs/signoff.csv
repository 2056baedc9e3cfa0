name,figure,value
rics,bench_line_cycles,33446
rics,cell_area_um2,678936
rics,core_area_um2,3.30319e+06
rics,die_area_um2,3.41348e+06
rics,excepted_endpoints,2911
rics,exceptions,35
rics,hold_slack_ns,0.04689
rics,max_delays_ns,80.833
rics,period_ns,8.333
rics,power_mw,49.1606
rics,setup_slack_ns,0.984509
rics,synth_cells,30656
rics,timed_endpoints,23073
rics,wire_length_um,2.13625e+06
rics_133,bench_line_cycles,33446
rics_133,cell_area_um2,678936
rics_133,core_area_um2,3.30319e+06
rics_133,die_area_um2,3.41348e+06
rics_133,excepted_endpoints,2911
rics_133,exceptions,35
rics_133,hold_slack_ns,0.04689
rics_133,max_delays_ns,80
rics_133,period_ns,7.5
rics_133,power_mw,53.9229
rics_133,setup_slack_ns,0.176509
rics_133,synth_cells,30656
rics_133,timed_endpoints,23073
rics_133,wire_length_um,2.13625e+06
