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

file mkdir $build/reports
set report [open $build/reports/${stage}_route_plan.txt w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}

# worst setup slack of each clock at the slow corner, worst hold at each corner; on the routed database
# the final reports time the extracted parasitics instead
if {!$routed} {
  foreach path [find_timing_paths -path_delay max -corner slow_1p08V_125C -group_path_count 1 -endpoint_path_count 1] {
    note [format "setup %-8s slow %8.3f ns" [get_full_name [get_property $path endpoint_clock]] [get_property $path slack]]
  }
  foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
    set slacks [lmap path [find_timing_paths -path_delay min -corner $corner -group_path_count 1] { get_property $path slack }]
    note [format "hold  all      %s %8.3f ns" $corner [tcl::mathfunc::min {*}$slacks]]
  }
}

# worst setup slack at the slow corner by kind of path, from the 3,000 worst endpoints
proc path_kind {path} {
  global loop_groups
  set start [get_property $path startpoint]
  set end [get_full_name [get_property $path endpoint]]
  set start_name [get_full_name $start]
  if {![$start is_top_level_port] && [[[sta::sta_to_db_inst [$start instance]] getMaster] isBlock]} { return macro_read }
  if {[regexp {^res_} $end]} { return result_outputs }
  if {[regexp {^u_(core|tdc)_port\.(lines_valid|lines_invalid|windows|photons|pixels)\[} $end]} { return counters }
  if {[regexp {/A_[A-Z]+} $end]} { return macro_inputs }
  dict for {group pattern} $loop_groups {
    if {[regexp $pattern $end]} { return $group }
  }
  return other
}
if {!$routed} {
  set worst {}
  foreach path [find_timing_paths -path_delay max -corner slow_1p08V_125C -group_path_count 3000 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    set key "[expr {$clock eq "NULL" ? "none" : [get_full_name $clock]}] [path_kind $path]"
    if {![dict exists $worst $key] || [get_property $path slack] < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] slack from to
    note [format "path  %-8s %-18s %8.3f ns  %s -> %s" {*}$key $slack $from $to]
  }
}

# routed wire shapes of a net on one layer, as {x0 y0 x1 y1}
proc wire_boxes {net layer} {
  set boxes {}
  if {[$net getWire] eq "NULL"} { return $boxes }
  set itr [odb::new_dbWirePathItr]
  $itr begin [$net getWire]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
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
    set boxes [wire_boxes $net $metal5]
  } else {
    set boxes {}
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $metal5} continue
      set box [$guide getBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$y1 <= $channel_bottom || $y0 >= $channel_top} continue
    set length [expr {$length + $x1 - $x0}]
  }
}
set capacity [expr {double($track_count - $lost) * ($right - $left)}]
note [format "channel Metal5 signal wire %.0f um, %.1f%% of the free tracks" [microns $length] [expr {100.0 * $length / $capacity}]]

# clearance between the clock trunk's routed Metal5 wires and the nearest supply strap, since sign-off
# holds non-default-rule nets to the LEF spacing only
if {$routed} {
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [$shape getTechLayer] eq $metal5} {
          lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$shape getWireShapeType]]
        }
      }
    }
  }
  set nearest {STRIPE "" other ""}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    foreach box [wire_boxes $net $metal5] {
      lassign $box wire_x0 wire_y0 wire_x1 wire_y1
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1 type
        set kind [expr {$type eq "STRIPE" ? "STRIPE" : "other"}]
        set gap_x [expr {max($x0 - $wire_x1, $wire_x0 - $x1, 0)}]
        set gap_y [expr {max($y0 - $wire_y1, $wire_y0 - $y1, 0)}]
        set gap [expr {hypot($gap_x, $gap_y)}]
        set best [dict get $nearest $kind]
        if {$best eq "" || $gap < [lindex $best 0]} { dict set nearest $kind [list $gap [$net getName] $wire_y0] }
      }
    }
  }
  foreach {kind label} {STRIPE "strap" other "via pad"} {
    set best [dict get $nearest $kind]
    if {$best eq ""} {
      note "trunk Metal5 clearance to a supply $label: no routed non-default-rule wire on Metal5"
    } else {
      note [format "trunk Metal5 clearance to a supply %s %.2f um (net %s at y %.2f um), rule spacing %.2f um" $label [microns [lindex $best 0]] [lindex $best 1] [microns [lindex $best 2]] $trunk_spacing_rule]
    }
  }
}
close $report
