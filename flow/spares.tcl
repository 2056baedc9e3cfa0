set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [microns [$row_site getHeight]]
set site_width [microns [$row_site getWidth]]

# free row area: the channel, where rows span the core, and the free ends of the macro rows
set channel_bottom inf
set channel_top -inf
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] != [$core xMin] || [$box xMax] != [$core xMax]} continue
  set channel_bottom [expr {min($channel_bottom, [microns [$box yMin]])}]
  set channel_top [expr {max($channel_top, [microns [$box yMax]])}]
}
set regions [dict create channel [list $core_left $channel_bottom $core_right $channel_top]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} continue
  if {[$box xMin] != [$core xMin] && [$box xMax] != [$core xMax]} { error "row [$row getName] touches neither end of the core" }
  set region [expr {[microns [$box yMin]] < $channel_bottom ? "south" : "north"}]_[expr {[$box xMin] == [$core xMin] ? "west" : "east"}]
  lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x0 y0 x1 y1
  if {[dict exists $regions $region]} {
    lassign [dict get $regions $region] rx0 ry0 rx1 ry1
    if {$x0 != $rx0 || $x1 != $rx1} { error "rows of the $region end differ in length" }
    set y0 [expr {min($y0, $ry0)}]
    set y1 [expr {max($y1, $ry1)}]
  }
  dict set regions $region [list $x0 $y0 $x1 $y1]
}

# channel: the north row from end to end, the south row between its clusters; over the west end the south row
# runs at half the pitch, with two flip-flops a cluster
set trunk_y [channel_centre]
set south_y [expr {$trunk_y - $spare_row_offset}]
set north_y [expr {$trunk_y + $spare_row_offset}]
set count [expr {int(ceil(($core_right - $core_left) / $spare_pitch))}]
set step [expr {($core_right - $core_left) / $count}]
set plan {}
for {set k 0} {$k < $spare_west_clusters} {incr k} {
  lappend plan [list w$k channel [expr {$core_left + ($k + 1) * $step / 2}] $south_y $spare_west_clocks]
}
set grid {}
for {set k 0} {$k <= $count} {incr k} {
  set x [expr {$core_left + $k * $step}]
  lappend grid [list channel $x $north_y]
  if {$k < $count && 2 * $k + 1 > $spare_west_clusters} { lappend grid [list channel [expr {$x + $step / 2}] $south_y] }
}

# free ends: one line along the middle
dict for {region box} $regions {
  if {$region eq "channel"} continue
  lassign $box x0 y0 x1 y1
  set count [expr {int(ceil(($x1 - $x0) / $spare_end_pitch))}]
  for {set k 0} {$k < $count} {incr k} {
    lappend grid [list $region [expr {$x0 + ($k + 0.5) * ($x1 - $x0) / $count}] [expr {($y0 + $y1) / 2}]]
  }
}
set index 0
foreach entry [lsort -real -index 1 [lsort -real -index 2 $grid]] {
  lassign $entry region x y
  lappend plan [list [format g%02d $index] $region $x $y [list [dict get $spare_clocks $region]]]
  incr index
}

# clock and reset of each domain: the clock port's net, which must reach registers directly, and the reset
# net that most of the domain's registers share, leaving out constants
set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]
set clock_nets {}
set reset_nets {}
foreach clock [lsort -unique [concat $spare_west_clocks [dict values $spare_clocks]]] {
  set clock_net [[$block findBTerm $clock] getNet]
  set direct 0
  set resets {}
  set flop_masters {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[$inst findITerm CLK] eq "NULL"} continue
    if {[[$inst findITerm CLK] getNet] eq $clock_net} { incr direct }
    dict incr flop_masters [[$inst getMaster] getName]
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
    set drivers [lmap iterm [[$reset getNet] getITerms] { expr {[$iterm isOutputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]} }]
    if {[llength $drivers] && [lindex $drivers 0] in $tie_masters} continue
    dict incr resets [[$reset getNet] getName]
  }
  if {$direct == 0} { error "no $clock register hangs on the $clock port's net" }
  set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_masters] 0]
  if {$flop_master ne [lindex $spare_kinds [lsearch -exact $spare_kinds flop]+1]} { error "$clock registers are $flop_master, spare flip-flops are not" }
  dict set clock_nets $clock $clock_net
  dict set reset_nets $clock [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $resets] 0]]
}

# keep-outs: the macros with their halos, and the trunk's line
set keepouts {}
dict for {role inst} [find_macros] {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[microns [$box xMin]] - $halo_side}] [expr {[microns [$box yMin]] - $halo_pin_edge}] \
    [expr {[microns [$box xMax]] + $halo_side}] [expr {[microns [$box yMax]] + $halo_pin_edge}]]
}
lappend keepouts [list $core_left [expr {$trunk_y - $spare_trunk_clearance}] $core_right [expr {$trunk_y + $spare_trunk_clearance}]]

# a cluster's cells in lines of rows from the one nearest below its centre, each data input tied low
proc place_cluster {cluster region x y clocks} {
  global block db regions spare_kinds spare_cluster_width spare_tie_loads row_height site_width keepouts clock_nets reset_nets
  set cells {}
  foreach {kind master count} $spare_kinds {
    if {$kind eq "flop"} { set count [llength $clocks] }
    for {set k 0} {$k < $count} {incr k} { lappend cells [list spare_${cluster}_$kind$k $master $kind] }
  }
  set lines {}
  set line {}
  set width 0.0
  set widest 0.0
  foreach cell $cells {
    set cell_width [microns [[$db findMaster [lindex $cell 1]] getWidth]]
    if {$width + $cell_width > $spare_cluster_width} {
      lappend lines $line
      set line {}
      set width 0.0
    }
    lappend line $cell
    set width [expr {$width + $cell_width}]
    set widest [expr {max($widest, $width)}]
  }
  lappend lines $line
  lassign [dict get $regions $region] x0 y0 x1 y1
  set left [expr {min(max($x - $widest / 2, $x0), $x1 - $widest)}]
  set left [expr {$x0 + floor(($left - $x0) / $site_width + 0.5) * $site_width}]
  set bottom [expr {$y0 + round(($y - [llength $lines] * $row_height / 2 - $y0) / $row_height) * $row_height}]
  set bottom [expr {min(max($bottom, $y0), $y1 - [llength $lines] * $row_height)}]
  foreach keepout $keepouts {
    lassign $keepout k0 k1 k2 k3
    if {$left < $k2 && $left + $widest > $k0 && $bottom < $k3 && $bottom + [llength $lines] * $row_height > $k1} {
      error "spare cluster $cluster at ($left $bottom) lies in a keep-out"
    }
  }

  set placed {}
  set inputs {}
  set ties {}
  set flops {}
  foreach line $lines {
    set row_y [dbu $bottom]
    set row ""
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {[$box yMin] == $row_y && [$box xMin] <= [dbu $left] && [$box xMax] >= [dbu [expr {$left + $widest}]]} { set row $candidate }
    }
    if {$row eq ""} { error "no row under spare cluster $cluster at y $bottom" }
    set cell_x $left
    foreach cell $line {
      lassign $cell name master kind
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setOrient [$row getOrient]
      $inst setLocation [dbu $cell_x] $row_y
      $inst setPlacementStatus FIRM
      set cell_x [expr {$cell_x + [microns [[$inst getMaster] getWidth]]}]
      lappend placed $inst
      switch $kind {
        tie { lappend ties $inst }
        diode {}
        flop {
          lappend flops $inst
          lappend inputs [$inst findITerm D]
        }
        default {
          foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { lappend inputs $iterm } }
        }
      }
    }
    set bottom [expr {$bottom + $row_height}]
  }

  set per_tie [expr {int(ceil([llength $inputs] / double([llength $ties])))}]
  if {$per_tie > $spare_tie_loads} { error "spare cluster $cluster needs $per_tie loads a tie net" }
  set tie_nets {}
  # a net may not share its tie cell's name, which a netlist reader refuses
  foreach tie $ties {
    set net [odb::dbNet_create $block [string map {_tie _low} [$tie getName]]]
    [lindex [lmap iterm [$tie getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] connect $net
    foreach iterm [lrange $inputs 0 $per_tie-1] { $iterm connect $net }
    set inputs [lrange $inputs $per_tie end]
    lappend tie_nets $net
  }
  foreach flop $flops clock $clocks {
    [$flop findITerm CLK] connect [dict get $clock_nets $clock]
    [$flop findITerm RESET_B] connect [dict get $reset_nets $clock]
  }
  return [list $placed $tie_nets]
}

set spare_cells {}
set spare_nets {}
set spare_area 0.0
set spare_centres {}
file mkdir $build/reports
set report [open $build/reports/2_floorplan_spares.txt w]
puts $report [format "%-10s %-10s %9s %9s  %s" cluster region x_um y_um clocks]
set cell_lines {}
foreach entry $plan {
  lassign $entry cluster region x y clocks
  lassign [place_cluster $cluster $region $x $y $clocks] placed tie_nets
  lappend spare_cells {*}$placed
  lappend spare_nets {*}$tie_nets
  set xs {}
  set ys {}
  foreach inst $placed {
    set box [$inst getBBox]
    lappend xs [microns [$box xMin]] [microns [$box xMax]]
    lappend ys [microns [$box yMin]] [microns [$box yMax]]
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    lassign [$inst getLocation] inst_x inst_y
    lappend cell_lines [format "%-22s %-18s %9.2f %9.2f  %s" [$inst getName] [$master getName] [microns $inst_x] [microns $inst_y] [$inst getOrient]]
  }
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  dict set spare_centres spare_$cluster [list $centre_x $centre_y]
  puts $report [format "%-10s %-10s %9.2f %9.2f  %s" spare_$cluster $region $centre_x $centre_y $clocks]
}
puts $report ""
puts $report [format "%-22s %-18s %9s %9s  %s" cell master x_um y_um orient]
foreach line $cell_lines { puts $report $line }
close $report

# timing repair, buffering and tie repair leave the spares as placed; a flip-flop that is dont_touch stops the
# tree builder, so the flip-flops stay free and only their fixed places hold them
set_dont_touch [get_cells [lmap inst $spare_cells { expr {[string match *_flop* [$inst getName]] ? [continue] : [$inst getName]} }]]
set_dont_touch [get_nets [lmap net $spare_nets { $net getName }]]

# the plan's reach over every row, sampled every 10 um along the row centres
set centres [concat {*}[dict values $spare_centres]]
set worst 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set xs {}
  for {set x [microns [$box xMin]]} {$x < [microns [$box xMax]]} {set x [expr {$x + 10}]} { lappend xs $x }
  foreach x [lappend xs [microns [$box xMax]]] {
    set nearest inf
    foreach {centre_x centre_y} $centres {
      set nearest [expr {min($nearest, abs($x - $centre_x) + abs($y - $centre_y))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_place [list $x $y]
    }
  }
}
if {$worst > $spare_reach} { error [format "row point (%.1f %.1f) is %.1f um from the nearest spare cluster" {*}$worst_place $worst] }
puts [format "spares: %d clusters, %d cells, %.0f um2; every row within %.1f um of a cluster, farthest at (%.1f %.1f)" \
  [dict size $spare_centres] [llength $spare_cells] $spare_area $worst {*}$worst_place]
