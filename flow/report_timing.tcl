source flow/settings.tcl
source flow/lib.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow_1p08V_125C"}]
set placed [expr {$stage eq "4_place"}]
load_stage $stage $corner
set ::clock_tree_built [expr {!$placed}]
set_parasitics

# port budgets pick their reference registers on the wires as routed, so the constraints follow extraction,
# and the parasitics are read again for the loads that the constraints set
set reports [expr {$placed ? "$build/reports" : "$build/reports/$grade"}]
file mkdir $reports
if {$stage eq "final"} {
  set spef $reports/${stage}_${mode}_$corner.spef
  extract_corner $corner $spef
  read_sdc constraints/$mode.sdc
  read_spef $spef
  file delete $spef
} else {
  read_sdc constraints/$mode.sdc
  estimate_parasitics -placement
}

# planned schedule before the tree exists: clk_core macros clocked early by the slow-corner offset
if {$placed} {
  foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    foreach macro [get_cells -hierarchical -filter "ref_name == $master"] {
      set_clock_latency -$macro_offset_slow [get_pins -of_objects $macro -filter "name == A_CLK"]
    }
  }
}

set prefix $reports/${stage}_$mode[expr {$placed ? "" : "_$corner"}]

proc worst_slack_to {clock delay} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -to $clock -group_path_count 1 -endpoint_path_count 1] {
    lappend slacks [get_property $path slack]
  }
  if {![llength $slacks]} { return none }
  return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

# worst paths per clock
set summary [open $prefix.txt w]
puts $summary [format "%-10s %10s %10s %10s" clock setup_wns setup_tns hold_wns]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set setup_slack [worst_slack_to $clock max]
  set hold_slack [worst_slack_to $clock min]
  set tns 0.0
  foreach path [find_timing_paths -path_delay max -to $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $summary [format "%-10s %10s %10.3f %10s" $name $setup_slack $tns $hold_slack]
  report_checks -path_delay max -to $clock -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 > $prefix.$name.max.rpt
  report_checks -path_delay min -to $clock -group_path_count 5 -sort_by_slack -digits 3 > $prefix.$name.min.rpt
}
close $summary

report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
check_setup -verbose > $prefix.check_setup.rpt
report_design_area > $prefix.area.rpt

# worst hold at the address and data pins of each macro type
if {!$placed} {
  set output [open $prefix.macro_hold.txt w]
  puts $output [format "%-34s %-6s %10s" master pins hold_wns]
  foreach master $macro_masters {
    foreach pins {A_ADDR A_DIN} {
      set ends [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name == $master"] -filter "name =~ $pins*"]
      if {![llength $ends]} { error "no $pins pins on $master" }
      set path [lindex [find_timing_paths -path_delay min -to $ends -group_path_count 1 -endpoint_path_count 1] 0]
      puts $output [format "%-34s %-6s %10.3f" $master $pins [get_property $path slack]]
    }
  }
  close $output
}
