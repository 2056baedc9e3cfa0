source flow/settings.tcl
source flow/lib.tcl

# the release database, its parasitics, and the change list written by eco/eco1/compare_netlists.py
set start $::env(ECO_START)
set changes $build/changes.tcl
set prefix eco1_
set fanout_limit 8
set reach 60
set hold_margin 0.06
set hold_cell sg13g2_dlygate4sd3_1

set_thread_count $threads
read_corner_views
read_db $start
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
set_parasitics
dict for {corner spread} $extraction_spread { read_spef -corner $corner $build/0_release_$corner.spef }
read_sdc constraints/func.sdc
dict for {corner spread} $extraction_spread { read_spef -corner $corner $build/0_release_$corner.spef }
file mkdir $build/reports

# every cell as released, to count what the ECO changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -start_incremental

source $changes
set log [open $build/reports/eco1_changes.txt w]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "net $name is not in the database" }
  return $net
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return [expr {$count + [llength [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "OUTPUT" ? 1 : [continue]} }]]}]
}

# driver location of a net, or its first port
proc net_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [center [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]]]
  }
  return ""
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# of several equal nets, the nearest whose driver has room for one more load, else the nearest; a net over the
# fanout limit gets a buffer for its new loads later
proc nearest_net {names place} {
  global fanout_limit
  set best ""
  foreach name $names {
    set net [find_net $name]
    set where [net_place $net]
    if {$where eq ""} continue
    set full [expr {[loads $net] >= $fanout_limit}]
    set cost [list $full [expr {$place eq "" ? 0 : [distance $where $place]}]]
    if {$best eq "" || [lindex $cost 0] < [lindex $best 1 0] ||
        ([lindex $cost 0] == [lindex $best 1 0] && [lindex $cost 1] < [lindex $best 1 1])} { set best [list $net $cost] }
  }
  if {$best eq ""} { error "no net of {$names} has a driver" }
  return [lindex $best 0]
}

# new nets and cells; flip-flops take their scan twins, as scan replacement gave every other flop
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
foreach name $eco_nets { odb::dbNet_create $block $name }
set new_cells {}
set new_flops {}
foreach entry $eco_cells {
  lassign $entry name master pins
  if {[dict exists $scan_twin $master]} {
    set master [dict get $scan_twin $master]
    lappend new_flops $name
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  dict set new_cells $name $inst
  puts $log "added $name $master"
}

# data pins first, on the nearest of the equal nets once a place is known; clock and reset pins after placement
proc connect_data {inst pin kind names place} {
  if {$kind eq "net"} {
    set net [find_net [lindex $names 0]]
  } else {
    set net [nearest_net $names $place]
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  return $net
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# a place for each new cell: the mean of the released pins that it connects to and of its new neighbours
proc released_place {names} {
  return [net_place [find_net [lindex $names 0]]]
}
set anchors {}
set links {}
set on_net {}
foreach entry $eco_cells {
  lassign $entry name master pins
  dict set anchors $name {}
  foreach pin $pins {
    lassign $pin pin_name kind names
    if {$kind eq "cut"} { dict lappend anchors $name [released_place $names] }
    if {$kind eq "net"} { dict lappend on_net [lindex $names 0] $name }
  }
}
foreach entry $eco_rewired {
  lassign $entry inst_name pin old kind names
  if {$kind eq "net"} { dict lappend on_net [lindex $names 0] "endpoint:$inst_name" }
}
dict for {net members} $on_net {
  foreach member $members {
    if {[string match endpoint:* $member]} continue
    foreach other $members {
      if {$other eq $member} continue
      if {[string match endpoint:* $other]} {
        dict lappend anchors $member [center [$block findInst [string range $other 9 end]]]
      } else {
        dict lappend links $member $other
      }
    }
  }
}
set fixed {}
proc solve_targets {} {
  global anchors links fixed
  set target {}
  for {set round 0} {$round < 20} {incr round} {
    set next $fixed
    foreach name [dict keys $anchors] {
      if {[dict exists $fixed $name]} continue
      set points [dict get $anchors $name]
      if {[dict exists $links $name]} {
        foreach other [dict get $links $name] {
          if {[dict exists $target $other]} { lappend points [dict get $target $other] }
        }
      }
      if {[llength $points]} { dict set next $name [mean $points] }
    }
    set target $next
  }
  return $target
}
set target [solve_targets]

# leaf clock nets of a root: the nets below it, through clock buffers, that reach flip-flop clock pins
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master findMTerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm Q] ne "NULL"} { incr sinks }
      if {[is_buffer $master] || [string match sg13g2_inv_* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
    if {$sinks} { lappend leaves $net }
  }
  return $leaves
}

# each new flip-flop goes on the leaf of its clock nearest its place that has room for one more sink, and is
# placed beside that leaf's driver, so that its clock arrives with the leaf's other sinks; where no such leaf
# is within reach, a leaf buffer of the same kind as its neighbours is added on the nearest branch with room,
# at the level of the other leaves, and serves the new flip-flops of that clock
proc leaf_parents {root} {
  set parents {}
  foreach leaf [leaf_nets $root] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} continue
      set buffer [$iterm getInst]
      if {![is_buffer [$buffer getMaster]]} continue
      set parent [[$buffer findITerm A] getNet]
      dict set parents [$parent getName] [list $parent [[$buffer getMaster] getName]]
    }
  }
  return [dict values $parents]
}
set clock_leaf {}
set leaf_place {}
set added_leaves {}
set leaf_buffers {}
foreach entry $eco_cells {
  lassign $entry name master pins
  foreach pin $pins {
    lassign $pin pin_name kind names
    if {$kind ne "clock"} continue
    set root [find_net [lindex $names 0]]
    set place [dict get $target $name]
    set best ""
    set leaves [leaf_nets $root]
    if {[dict exists $added_leaves [$root getName]]} { lappend leaves {*}[dict get $added_leaves [$root getName]] }
    foreach net $leaves {
      if {[loads $net] + [llength [lmap other [dict keys $clock_leaf] { expr {[dict get $clock_leaf $other] eq $net ? 1 : [continue]} }]] >= $fanout_limit} continue
      set where [expr {[dict exists $leaf_place [$net getName]] ? [dict get $leaf_place [$net getName]] : [net_place $net]}]
      set cost [distance $where $place]
      if {$best eq "" || $cost < [lindex $best 1]} { set best [list $net $cost $where] }
    }
    if {$best eq "" || [lindex $best 1] > $reach} {
      set branch ""
      foreach entry [leaf_parents $root] {
        lassign $entry parent sibling
        if {[loads $parent] >= $fanout_limit} continue
        set cost [distance [net_place $parent] $place]
        if {$branch eq "" || $cost < [lindex $branch 2]} { set branch [list $parent $sibling $cost] }
      }
      if {$branch eq ""} { error "$name: no leaf or branch of [$root getName] has room" }
      lassign $branch parent sibling
      set index [llength $leaf_buffers]
      set buffer [odb::dbInst_create $block [$db findMaster $sibling] ${prefix}clock_leaf_$index]
      set leaf [odb::dbNet_create $block ${prefix}clock_leaf_net_$index]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm X] connect $leaf
      dict set new_cells [$buffer getName] $buffer
      lappend leaf_buffers [$buffer getName]
      dict set fixed [$buffer getName] $place
      dict set leaf_place [$leaf getName] $place
      dict lappend added_leaves [$root getName] $leaf
      puts $log [format "added %s %s on %s, a leaf for the new flip-flops of %s; the nearest leaf with room was %.1f um away" \
        [$buffer getName] $sibling [$parent getName] [$root getName] [expr {$best eq "" ? -1 : [lindex $best 1]}]]
      set best [list $leaf 0 $place]
    }
    dict set clock_leaf $name [lindex $best 0]
    dict set fixed $name [lindex $best 2]
  }
}
set target [solve_targets]

# dead gates go first, so that their sites can take new cells
set freed {}
set emptied {}
foreach name $eco_dead {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "dead cell $name is not in the database" }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
  }
  set box [$inst getBBox]
  lappend freed [list [$box yMin] [$box xMin] [$box xMax]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend emptied [[$iterm getNet] getName] }
  }
  puts $log "removed $name [[$inst getMaster] getName] (no load once the changed registers are rewired)"
  odb::dbInst_destroy $inst
}
# the rewired endpoints leave their old nets, which the dead gates drove
foreach entry $eco_rewired {
  lassign $entry inst_name pin old kind names
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  lappend emptied $old
}
foreach name $emptied {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    puts $log "removed net $name (no pins left)"
    odb::dbNet_destroy $net
  }
}

# free sites: runs of filler cells along each row, and the sites of the dead gates
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_of {}
foreach row [$block getRows] {
  dict set row_of [[$row getBBox] yMin] $row
}
set runs {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend runs [$box yMin] [list [$box xMin] [$box xMax] [list $inst]]
}
foreach entry $freed {
  lassign $entry y x_min x_max
  dict lappend runs $y [list $x_min $x_max {}]
}
# neighbouring pieces of a row merge into one run
set merged {}
dict for {y pieces} $runs {
  set pieces [lsort -integer -index 0 $pieces]
  set current [lindex $pieces 0]
  foreach piece [lrange $pieces 1 end] {
    if {[lindex $piece 0] == [lindex $current 1]} {
      set current [list [lindex $current 0] [lindex $piece 1] [concat [lindex $current 2] [lindex $piece 2]]]
    } else {
      dict lappend merged $y $current
      set current $piece
    }
  }
  dict lappend merged $y $current
}
set runs $merged

# the free span nearest a point that holds a cell; the span's fillers go, and the rest of the run stays free
proc take_site {master point} {
  global runs site_width row_of block
  set width [$master getWidth]
  set height [$master getHeight]
  set tx [dbu [lindex $point 0]]
  set ty [dbu [lindex $point 1]]
  set best ""
  dict for {y pieces} $runs {
    if {abs($y + $height / 2 - $ty) > [dbu 200]} continue
    set index 0
    foreach piece $pieces {
      lassign $piece x_min x_max fillers
      if {$x_max - $x_min >= $width} {
        set row [dict get $row_of $y]
        set origin [lindex [$row getOrigin] 0]
        set x [expr {min(max($tx - $width / 2, $x_min), $x_max - $width)}]
        set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
        if {$x < $x_min} { incr x $site_width }
        if {$x + $width <= $x_max} {
          set cost [expr {abs($x + $width / 2 - $tx) + abs($y + $height / 2 - $ty)}]
          if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $y $index $x] }
        }
      }
      incr index
    }
  }
  if {$best eq ""} { error "no free site for [$master getName] near $point" }
  lassign $best cost y index x
  set pieces [dict get $runs $y]
  lassign [lindex $pieces $index] x_min x_max fillers
  set removed {}
  set kept {}
  foreach filler $fillers {
    set box [$filler getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x + $width} {
      lappend removed $filler
    } else {
      lappend kept $filler
    }
  }
  set left {}
  set right {}
  foreach filler $kept {
    if {[[$filler getBBox] xMax] <= $x} { lappend left $filler } else { lappend right $filler }
  }
  set replacement {}
  if {$x > $x_min} { lappend replacement [list $x_min $x $left] }
  if {$x + $width < $x_max} { lappend replacement [list [expr {$x + $width}] $x_max $right] }
  dict set runs $y [lreplace $pieces $index $index {*}$replacement]
  return [list $x $y [[dict get $row_of $y] getOrient] $removed]
}

proc free_place {inst point} {
  global log
  lassign [take_site [$inst getMaster] $point] x y orient fillers
  foreach filler $fillers {
    puts $log "removed filler [$filler getName] [[$filler getMaster] getName] (site taken by a new cell)"
    odb::dbInst_destroy $filler
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# flip-flops first, since they hold most connections
set order [concat $leaf_buffers $new_flops [lmap name [dict keys $new_cells] { expr {$name in $new_flops || $name in $leaf_buffers ? [continue] : $name} }]]
set removed_fillers {}
foreach name $order {
  set inst [dict get $new_cells $name]
  if {![dict exists $target $name]} { error "no place found for $name" }
  set point [dict get $target $name]
  lassign [take_site [$inst getMaster] $point] x y orient fillers
  foreach filler $fillers {
    lappend removed_fillers [list [$filler getName] [[$filler getMaster] getName]]
    odb::dbInst_destroy $filler
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts $log [format "placed %s at %.2f %.2f um %s, %.1f um from its target" $name [microns $x] [microns $y] $orient \
    [distance [center $inst] $point]]
}
foreach filler $removed_fillers {
  puts $log "removed filler [lindex $filler 0] [lindex $filler 1] (site taken by a new cell)"
}

# connections, each equal net chosen beside the new cell
set touched {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [dict get $new_cells $name]
  foreach pin $pins {
    lassign $pin pin_name kind names
    if {$kind in {net cut}} {
      set net [connect_data $inst $pin_name $kind $names [center $inst]]
      dict set touched [$net getName] $net
    }
  }
}
foreach entry $eco_rewired {
  lassign $entry inst_name pin old kind names
  set inst [$block findInst $inst_name]
  set net [connect_data $inst $pin $kind $names [center $inst]]
  dict set touched [$net getName] $net
  puts $log "rewired $inst_name/$pin from $old to [$net getName]"
}

foreach name $leaf_buffers {
  foreach iterm [[dict get $new_cells $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { dict set touched [[$iterm getNet] getName] [$iterm getNet] }
  }
}

# clock and reset pins: the chosen leaf, and the nearest reset net with room
set fanout_buffer sg13g2_buf_1
set reset_buffers {}
set reset_index 0
foreach entry $eco_cells {
  foreach pin [lindex $entry 2] {
    if {[lindex $pin 1] eq "reset"} { dict set reset_buffers [lindex $pin 2 0] {} }
  }
}
foreach name $new_flops {
  set inst [dict get $new_cells $name]
  foreach entry $eco_cells {
    if {[lindex $entry 0] eq $name} { set pins [lindex $entry 2] }
  }
  foreach pin $pins {
    lassign $pin pin_name kind names
    if {$kind eq "clock"} {
      set net [dict get $clock_leaf $name]
    } elseif {$kind eq "reset"} {
      # a reset net with room within reach, one added for an earlier flip-flop, or else a reset buffer beside
      # this flip-flop on the nearest reset net with room
      set net [nearest_net [concat $names [dict get $reset_buffers [lindex $names 0]]] [center $inst]]
      if {[loads $net] >= $fanout_limit || [distance [net_place $net] [center $inst]] > $reach} {
        set source [nearest_net $names [center $inst]]
        if {[loads $source] >= $fanout_limit} { error "$name: no reset net of [lindex $names 0] has room" }
        set driver [lindex [lmap iterm [$source getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
        set master [expr {$driver ne "" && [is_buffer [$driver getMaster]] ? [[$driver getMaster] getName] : $fanout_buffer}]
        set buffer [odb::dbInst_create $block [$db findMaster $master] ${prefix}reset_buffer_$reset_index]
        set net [odb::dbNet_create $block ${prefix}reset_net_$reset_index]
        incr reset_index
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $net
        free_place $buffer [center $inst]
        dict set new_cells [$buffer getName] $buffer
        dict lappend reset_buffers [lindex $names 0] [$net getName]
        dict set touched [$source getName] $source
        puts $log [format "added %s %s on %s for the reset of the new flip-flops beside it; the nearest reset net with room was %.1f um away" \
          [$buffer getName] $master [$source getName] [distance [net_place $source] [center $inst]]]
      }
    } else {
      continue
    }
    set cost [distance [net_place $net] [center $inst]]
    if {[loads $net] >= $fanout_limit || $cost > $reach} {
      error "$name: $kind net [$net getName] has [loads $net] loads, driver [format %.1f $cost] um away"
    }
    [$inst findITerm $pin_name] connect $net
    dict set touched [$net getName] $net
    puts $log [format "%s %s on %s (%d loads, driver %.1f um away)" $name $pin_name [$net getName] [loads $net] $cost]
  }
}

# scan: each new flip-flop goes into its clock's chain just ahead of the nearest stitched flip-flop of the same
# clock, never between the two stages of a synchronizer
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return [$net getName] }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
}
set stitched {}
foreach name $new_flops {
  set inst [dict get $new_cells $name]
  set root [clock_root $inst]
  set best ""
  foreach other [$block getInsts] {
    set master [$other getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [dict exists $new_cells [$other getName]]} continue
    set scan_net [[$other findITerm SCD] getNet]
    if {$scan_net eq "NULL"} continue
    set previous ""
    foreach iterm [$scan_net getITerms] {
      if {[$iterm isOutputSignal]} { set previous [$iterm getInst] }
    }
    if {$previous ne "" && [string match $scan_first_stages [$previous getName]]} continue
    set cost [distance [center $other] [center $inst]]
    if {$best ne "" && $cost >= [lindex $best 1]} continue
    if {[clock_root $other] ne $root} continue
    set best [list $other $cost]
  }
  if {$best eq ""} { error "$name: no stitched flip-flop of clock $root" }
  set next [lindex $best 0]
  set scan_net [[$next findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect $output
  [$inst findITerm SCD] connect $scan_net
  set enable [[$next findITerm SCE] getNet]
  if {[loads $enable] >= $fanout_limit} {
    set enables {}
    foreach other [$block getInsts] {
      set iterm [$other findITerm SCE]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set enables [[$iterm getNet] getName] 1 }
    }
    set enable [nearest_net [dict keys $enables] [center $inst]]
  }
  [$inst findITerm SCE] connect $enable
  foreach net [list $scan_net $output $enable] { dict set touched [$net getName] $net }
  lappend stitched [list $name [$next getName]]
  puts $log [format "%s stitched ahead of %s (%.1f um), scan enable %s" $name [$next getName] [lindex $best 1] [$enable getName]]
}

# every pin of a new cell is connected
foreach {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { error "$name/[[$iterm getMTerm] getName] is not connected" }
  }
}
global_connect
check_placement -verbose

# the old nets of rewired pins and dead gates that still have other pins are routed again too
foreach name $emptied {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}

# fanout: a touched net over the limit keeps its released loads, and its new loads move behind a buffer
set index 0
dict for {name net} $touched {
  if {[loads $net] <= $fanout_limit} continue
  set moved {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $new_cells [[$iterm getInst] getName]]} { lappend moved $iterm }
  }
  # a net already at the limit also gives the buffer its released loads nearest the new ones
  set excess [expr {[loads $net] - [llength $moved] + 1 - $fanout_limit}]
  if {$excess > 0} {
    set centre [mean [lmap iterm $moved { center [$iterm getInst] }]]
    set others {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && $iterm ni $moved} { lappend others [list $iterm [distance [center [$iterm getInst]] $centre]] }
    }
    foreach entry [lrange [lsort -real -index 1 $others] 0 $excess-1] { lappend moved [lindex $entry 0] }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $fanout_buffer] ${prefix}fanout_$index]
  set branch [odb::dbNet_create $block ${prefix}fanout_net_$index]
  set points {}
  foreach iterm $moved {
    lappend points [center [$iterm getInst]]
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  free_place $buffer [mean $points]
  dict set new_cells [$buffer getName] $buffer
  dict set touched [$branch getName] $branch
  puts $log "added [$buffer getName] $fanout_buffer for [llength $moved] loads of $name, which was over the fanout limit"
  incr index
}
global_connect
check_placement -verbose

# electrical checks on every touched net, on placement estimates
estimate_parasitics -placement
proc touched_violations {} {
  global touched build
  set report $build/reports/eco1_electrical.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set file [open $report]
  set text [read $file]
  close $file
  set names {}
  dict for {name net} $touched {
    lappend names [string map {\\ ""} $name]
    foreach iterm [$net getITerms] { lappend names "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" }
  }
  set found {}
  foreach line [split $text \n] {
    set first [lindex [string trim $line] 0]
    if {$first ne "" && $first in $names} { lappend found [string trim $line] }
  }
  return $found
}
set violations [touched_violations]
foreach violation $violations { puts $log "electrical: $violation" }
if {[llength $violations]} { error "[llength $violations] slew, capacitance or fanout violations on touched nets" }
puts $log "electrical: no slew, capacitance or fanout violation on the [dict size $touched] touched nets"

# new timing endpoints: the new flip-flops, the rewired pins and the scan inputs that the stitching changed
proc sta_pin {inst_name pin_name} {
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    if {[get_property $pin lib_pin_name] eq $pin_name} { return $pin }
  }
  error "no pin $inst_name/$pin_name"
}
set endpoints {}
foreach name $new_flops {
  lappend endpoints [list $name D] [list $name SCD]
}
foreach entry $eco_rewired { lappend endpoints [list [lindex $entry 0] [lindex $entry 1]] }
foreach pair $stitched { lappend endpoints [list [lindex $pair 1] SCD] }

proc endpoint_slack {endpoint side corner} {
  set pin [sta_pin {*}$endpoint]
  set paths [find_timing_paths -to $pin -path_delay $side -corner $corner]
  if {[llength $paths] == 0} { return "" }
  return [get_property [lindex $paths 0] slack]
}

# hold on the new endpoints in both modes and at both corners, repaired with delay cells at the endpoint
set hold_cells 0
foreach mode {func shift} {
  read_sdc constraints/$mode.sdc
  foreach endpoint $endpoints {
    for {set round 0} {$round < 4} {incr round} {
      set worst ""
      foreach corner [dict keys $timing_corners] {
        set slack [endpoint_slack $endpoint min $corner]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
      }
      if {$worst eq "" || $worst >= $hold_margin} break
      set pin [sta_pin {*}$endpoint]
      set name ${prefix}hold_$hold_cells
      insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name $name -net_name ${name}_net
      set inst [$block findInst $name]
      free_place $inst [center [$block findInst [lindex $endpoint 0]]]
      dict set new_cells $name $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] [$iterm getNet] }
      }
      puts $log [format "%s mode: %s on %s/%s, hold slack %.3f ns" $mode $name {*}$endpoint $worst]
      incr hold_cells
      estimate_parasitics -placement
    }
  }
}
read_sdc constraints/func.sdc
global_connect
check_placement -verbose

# the new paths' own slack at placement, for the record
foreach mode {func shift} {
  read_sdc constraints/$mode.sdc
  foreach endpoint $endpoints {
    foreach corner [dict keys $timing_corners] {
      set setup [endpoint_slack $endpoint max $corner]
      set hold [endpoint_slack $endpoint min $corner]
      puts $log [format "placed %s %s %s/%s setup %s hold %s" $mode $corner {*}$endpoint \
        [expr {$setup eq "" ? "none" : [format %.3f $setup]}] [expr {$hold eq "" ? "none" : [format %.3f $hold]}]]
    }
  }
}
read_sdc constraints/func.sdc
save_stage 9_eco1_placed

# scan chains as stitched now, from each scan input buffer to its scan output, in the scan stage's table
set release_chains {}
set file [open [file dirname $start]/reports/5_scan_chains.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^(\d+)\s+(\S+)\s+\d+\s+\d+\s+(\d+)} $line -> chain clock crossings]} { dict set release_chains $chain [list $clock $crossings] }
}
close $file
# the next flip-flop of a chain, through the buffers and delay cells that repair put on the scan net
proc chain_next {net out_buffer} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {$inst eq $out_buffer} { return end }
      if {[[$iterm getMTerm] getName] eq "SCD"} { return $inst }
      if {[is_buffer [$inst getMaster]]} { lappend queue [[$inst findITerm X] getNet] }
    }
  }
  return ""
}
set report [open $build/reports/5_scan_chains.txt w]
puts $report [format "%-6s %-9s %7s %10s %9s  %s" chain clock length wire_um crossings "first ... last"]
foreach chain [lsort -integer [dict keys $release_chains]] {
  lassign [dict get $release_chains $chain] clock crossings
  set net [[[$block findInst scan_in_buffer_$chain] findITerm X] getNet]
  set flops {}
  set wire 0.0
  set last [center [$block findInst scan_in_buffer_$chain]]
  set out_buffer [$block findInst scan_out_buffer_$chain]
  while {1} {
    lassign [chain_next $net $out_buffer] next
    if {$next eq "end"} break
    if {$next eq ""} { error "chain $chain is broken after [llength $flops] flip-flops" }
    lappend flops $next
    set wire [expr {$wire + [distance $last [center $next]]}]
    set last [center $next]
    set net [[$next findITerm Q] getNet]
  }
  puts $report [format "%-6d %-9s %7d %10.0f %9d  %s ... %s" $chain $clock [llength $flops] $wire $crossings [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# incremental route of the touched nets alone
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts $log "[dict size $touched] nets routed again"
close $log
global_route -end_incremental -congestion_report_file $build/reports/eco1_congestion.rpt

# the router reads a routed wire back at the layer's default width whatever its non-default rule, so the clock
# trunk's wires and guides are put aside as special wiring, which it neither reroutes nor rewrites
set held {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL" || [$net isSpecial]} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        odb::dbSBox_create $swire $via $x $y COREWIRE
      } else {
        set direction [expr {[$shape getDX] > [$shape getDY] ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE $direction
      }
    }
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  set wire [$net getWire]
  $wire detach
  $net clearGuides
  $net setSpecial
  dict set held [$net getName] [list $net $wire $guides]
}

detailed_route -output_drc $build/reports/eco1_drc.rpt -save_guide_updates -verbose 1
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas $antenna_cell -iterations 5 -ratio_margin 20
  detailed_route -output_drc $build/reports/eco1_drc.rpt -save_guide_updates -verbose 1
}

dict for {name entry} $held {
  lassign $entry net wire guides
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $wire attach $net
  foreach guide $guides {
    lassign $guide layer via_layer x_min y_min x_max y_max congested jumper connected
    set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $connected
  }
}
check_antennas

# the freed gaps, and only those, are filled again under the ECO's own prefix
filler_placement -prefix ${prefix}fill_ $fill_cells
global_connect
check_placement -verbose

# what changed against the release
set counts {added 0 removed 0 resized 0 moved 0}
set now {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set now $name 1
  if {![dict exists $before $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $before $name] master x y status
  if {[[$inst getMaster] getName] ne $master} { dict incr counts resized }
  if {[lindex [$inst getLocation] 0] != $x || [lindex [$inst getLocation] 1] != $y} { dict incr counts moved }
}
foreach name [dict keys $before] {
  if {![dict exists $now $name]} { dict incr counts removed }
}
set file [open $build/reports/eco1_counts.txt w]
dict for {key value} $counts { puts $file "cells_$key $value" }
close $file

# boxes of the new cells other than fill, for the layout picture
set file [open $build/reports/eco1_cells.txt w]
dict for {name inst} $new_cells {
  set box [$inst getBBox]
  puts $file [format "%s %s %.2f %.2f %.2f %.2f" $name [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $file

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
