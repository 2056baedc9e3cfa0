name,figure,value
rics,bench_line_cycles,33446
rics,cell_area_um2,672279
rics,core_area_um2,3.30319e+06
rics,die_area_um2,3.41348e+06
rics,excepted_endpoints,2660
rics,exceptions,29
rics,hold_slack_ns,0.057128
rics,max_delays_ns,80.833
rics,period_ns,8.333
rics,power_mw,49.4434
rics,setup_slack_ns,0.207645
rics,synth_cells,31794
rics,timed_endpoints,23081
rics,wire_length_um,2.14946e+06
