source flow/settings.tcl
source flow/lib.tcl

load_stage 6_shift corners
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_parasitics
set_dont_use $resize_dont_use
set block [ord::get_db_block]

# global route stops on any overflow, so detailed routing never starts on a congested plan
global_route_plan
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_antenna_diodes
check_antennas
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

detailed_route -output_drc $build/reports/7_route_drc.rpt -save_guide_updates -verbose 1

# long routed nets can break the antenna rule again, so diodes and routing repeat until none does
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antenna_diodes
  detailed_route -output_drc $build/reports/7_route_drc.rpt -save_guide_updates -verbose 1
}
check_antennas

save_stage 7_route
