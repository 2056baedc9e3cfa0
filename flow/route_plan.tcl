source flow/settings.tcl
source flow/lib.tcl

# global route of the clocked placement, to judge a change before detailed routing; on the final
# database the routed wires are measured instead
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_shift"}]
set routed [expr {$stage ne "6_shift"}]
load_stage $stage corners
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_parasitics
set block [ord::get_db_block]
if {!$routed} {
  global_route_plan 7_route_plan_congestion.rpt
}

set report [open $build/reports/${stage}_route_plan.txt w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}

# worst setup slack of each clock at the slow corner, worst hold at each corner
foreach path [find_timing_paths -path_delay max -corner slow_1p08V_125C -group_path_count 1 -endpoint_path_count 1] {
  note [format "setup %-8s slow %8.3f ns" [get_full_name [get_property $path endpoint_clock]] [get_property $path slack]]
}
foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
  note [format "hold  all      %s %8.3f ns" $corner [expr {[sta::worst_slack_cmd min] * 1e9}]]
}

# Metal5 in the channel between the macro rows: free tracks after the supply straps, and the signal wire
# that global route plans there (guides) or that detailed route laid (wires)
set macros [find_macros]
set channel_bottom [tcl::mathfunc::max {*}[lmap role $south_row { [[dict get $macros $role] getBBox] yMax }]]
set channel_top [tcl::mathfunc::min {*}[lmap role $north_row { [[dict get $macros $role] getBBox] yMin }]]
set core [$block getCoreArea]
set left [$core xMin]
set right [$core xMax]
set metal5 [[$block getTech] findLayer Metal5]
set pitch [$metal5 getPitch]
set half_width [expr {[$metal5 getWidth] / 2}]
set track_count [expr {($channel_top - $channel_bottom) / $pitch}]

# a track is lost where a wire on it would come within the wide-metal spacing of a strap
set spacing [dbu 0.24]
set lost 0
set straps 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $metal5} continue
      if {[$shape yMin] < $channel_bottom || [$shape yMax] > $channel_top} continue
      if {[$shape xMax] - [$shape xMin] < ($right - $left) / 2} continue
      incr straps
      set low [expr {int(ceil(double([$shape yMin] - $spacing - $half_width) / $pitch))}]
      set high [expr {int(floor(double([$shape yMax] + $spacing + $half_width) / $pitch))}]
      incr lost [expr {$high - $low + 1}]
    }
  }
}
note [format "channel Metal5 %d tracks, %d straps take %d (%.1f%%)" $track_count $straps $lost [expr {100.0 * $lost / $track_count}]]

set length 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {$routed} {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [lmap shape [$wire getGeometry] { expr {[$shape isVia] || [$shape getTechLayer] ne $metal5 ? [continue] : [$shape getBox]} }]
  } else {
    set shapes [lmap guide [$net getGuides] { expr {[$guide getLayer] ne $metal5 ? [continue] : [$guide getBox]} }]
  }
  foreach box $shapes {
    if {[$box yMax] <= $channel_bottom || [$box yMin] >= $channel_top} continue
    set length [expr {$length + [$box dx]}]
  }
}
set capacity [expr {double($track_count - $lost) * ($right - $left)}]
note [format "channel Metal5 signal wire %.0f um, %.1f%% of the free tracks" [microns $length] [expr {100.0 * $length / $capacity}]]
close $report
