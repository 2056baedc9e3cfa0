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
rics_133_eco1,bench_line_cycles,33446
rics_133_eco1,cell_area_um2,679549
rics_133_eco1,core_area_um2,3.30319e+06
rics_133_eco1,die_area_um2,3.41348e+06
rics_133_eco1,excepted_endpoints,2929
rics_133_eco1,exceptions,35
rics_133_eco1,hold_slack_ns,0.047211
rics_133_eco1,max_delays_ns,80
rics_133_eco1,period_ns,7.5
rics_133_eco1,power_mw,53.9435
rics_133_eco1,setup_slack_ns,0.176409
rics_133_eco1,synth_cells,30632
rics_133_eco1,timed_endpoints,23109
rics_133_eco1,wire_length_um,2.13965e+06
rics_eco1,bench_line_cycles,33446
rics_eco1,cell_area_um2,679549
rics_eco1,core_area_um2,3.30319e+06
rics_eco1,die_area_um2,3.41348e+06
rics_eco1,excepted_endpoints,2929
rics_eco1,exceptions,35
rics_eco1,hold_slack_ns,0.047211
rics_eco1,max_delays_ns,80.833
rics_eco1,period_ns,8.333
rics_eco1,power_mw,49.1811
rics_eco1,setup_slack_ns,0.984409
rics_eco1,synth_cells,30632
rics_eco1,timed_endpoints,23109
rics_eco1,wire_length_um,2.13965e+06
