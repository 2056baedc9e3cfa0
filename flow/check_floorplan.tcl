source flow/settings.tcl
source flow/lib.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/4_place.odb"}]
set_thread_count $threads
read_views
read_db $database
set block [ord::get_db_block]
set failures 0

proc check {ok message} {
  global failures
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc box_text {box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width_now [microns [$core dx]]
set core_height_now [microns [$core dy]]
set aspect [expr {[microns [$die dx]] / [microns [$die dy]]}]
check [expr {abs($core_width_now - $core_width) <= 0.01 * $core_width}] [format "core width %.1f um, target %.1f" $core_width_now $core_width]
check [expr {$aspect >= 4.0 && $aspect <= 5.0}] [format "outline %.2f:1, near 4.5:1" $aspect]

# utilization of cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match sg13g2_sdf* $name]} { incr flops }
  if {[regexp {^sg13g2_df} $name]} { lappend plain_flops [$inst getName] }
}
set used [expr {($cell_area + $macro_area) / ($core_width_now * $core_height_now)}]
check [expr {$used >= $utilization - 0.05 && $used <= $utilization + 0.13}] [format "utilization %.1f%%, start at %.0f%%, placed at most %.0f%%" [expr {100 * $used}] [expr {100 * $utilization}] [expr {100 * ($utilization + 0.13)}]]

# macro rows
set macros [find_macros]
set core_left [microns [$core xMin]]
foreach {row orient edge window} [list $north_row $north_orient top $pin_window_north $south_row $south_orient bottom $pin_window_south] {
  set previous ""
  foreach role $row {
    set inst [dict get $macros $role]
    set box [$inst getBBox]
    check [expr {[$inst getOrient] eq $orient}] "$role orientation [$inst getOrient], pin edge toward the channel needs $orient"
    check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$role fixed in place"
    set flush [expr {$edge eq "top" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    check $flush "$role on the core's $edge edge"
    if {$previous eq ""} {
      set gap [expr {[microns [$box xMin]] - $core_left}]
      check [expr {$gap >= $window}] [format "%s starts %.1f um from the west end, window %.0f um" $role $gap $window]
    } else {
      set left [[dict get $macros $previous] getBBox]
      set gap [microns [expr {[$box xMin] - [$left xMax]}]]
      check [expr {$gap >= $macro_channel}] [format "channel %s to %s %.1f um, at least %.0f" $previous $role $gap $macro_channel]
    }
    check [expr {[$box xMax] <= [$core xMax]}] "$role inside the core"
    set previous $role
  }
}

# keep-outs beside macros and in front of their pin edges
set keepouts {}
dict for {role inst} $macros {
  set box [$inst getBBox]
  set pin_edge_down [expr {[$inst getOrient] eq $north_orient}]
  set x0 [expr {[$box xMin] - [dbu $halo_side]}]
  set x1 [expr {[$box xMax] + [dbu $halo_side]}]
  set y0 [expr {$pin_edge_down ? [$box yMin] - [dbu $halo_pin_edge] : [$box yMin]}]
  set y1 [expr {$pin_edge_down ? [$box yMax] : [$box yMax] + [dbu $halo_pin_edge]}]
  lappend keepouts [list $role $x0 $y0 $x1 $y1]
}
proc overlaps {box keepout} {
  lassign $keepout role x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}
set bad_rows 0
foreach row [$block getRows] {
  foreach keepout $keepouts { if {[overlaps [$row getBBox] $keepout]} { incr bad_rows } }
}
check [expr {$bad_rows == 0}] "no row in a macro keep-out ($bad_rows found)"
set bad_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  foreach keepout $keepouts { if {[overlaps [$inst getBBox] $keepout]} { lappend bad_cells "[$inst getName] in [lindex $keepout 0]" } }
}
check [expr {[llength $bad_cells] == 0}] "no cell in a macro keep-out ([llength $bad_cells] found[expr {[llength $bad_cells] ? ", first [lindex $bad_cells 0]" : ""}])"

# pins by edge
proc pin_edge {bterm} {
  global block
  set die [$block getDieArea]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[$shape yMax] == [$die yMax]} { return top }
      if {[$shape yMin] == [$die yMin]} { return bottom }
      if {[$shape xMin] == [$die xMin]} { return left }
      if {[$shape xMax] == [$die xMax]} { return right }
    }
  }
  return none
}
foreach {patterns edge limit} [list $pins_north top [expr {$core_left + $pin_window_north}] \
                                    $pins_south bottom [expr {$core_left + $pin_window_south}] \
                                    $pins_west left 0] {
  set names [ports_matching $patterns]
  set wrong {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    if {[pin_edge $bterm] ne $edge || ($limit > 0 && [microns [$box xMax]] > $limit)} { lappend wrong $name }
  }
  check [expr {[llength $names] > 0 && [llength $wrong] == 0}] "[llength $names] pins $patterns on the $edge edge[expr {$limit > 0 ? " west of $limit um" : ""}] ([llength $wrong] elsewhere[expr {[llength $wrong] ? ", first [lindex $wrong 0]" : ""}])"
}
set others {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[ports_matching [concat $pins_north $pins_south $pins_west]] ne "" && [$bterm getName] ni [ports_matching [concat $pins_north $pins_south $pins_west]]} {
    lappend others [$bterm getName]
  }
}
check [expr {[llength $others] == 0}] "every signal port has a side ([llength $others] without)"

# layers
set top_level [[[$block getTech] findLayer $signal_layer_max] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} { lappend high_pins [$bterm getName] }
      } elseif {$level > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check [expr {[llength $high_pins] == 0}] "signal pins at most on $signal_layer_max, supply pins on TopMetal1 ([llength $high_pins] wrong)"
check [expr {$signal_layer_max eq "Metal5"}] "flow routes signals up to $signal_layer_max"
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
    }
  }
  # routed wires, when the database has them
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
      }
    }
  }
}
check [expr {$top_metal2 == 0}] "nothing on TopMetal2 ($top_metal2 shapes)"

# every row lies within one strap pitch of a Metal5 strap of each net that runs along it
set metal5 [[$block getTech] findLayer Metal5]
set row_straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $metal5} continue
      if {[$shape getWireShapeType] ne "STRIPE"} continue
      dict lappend row_straps $net [list [$shape xMin] [$shape xMax] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
    }
  }
}
set reach [dbu $strap_m5_pitch]
# pdngen trims a strap at the last TopMetal1 strap that it meets, up to one pitch short of a row end
set trim [dbu $strap_tm1_pitch]
set unfed {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach net {VDD VSS} {
    set found 0
    foreach strap [dict get $row_straps $net] {
      lassign $strap x0 x1 y
      if {$x0 <= [$box xMin] + $trim && $x1 >= [$box xMax] - $trim && abs($y - $middle) <= $reach} { set found 1; break }
    }
    if {!$found} { lappend unfed "[$row getName] $net" }
  }
}
check [expr {[llength $unfed] == 0}] "every row within $strap_m5_pitch um of a Metal5 strap of each net ([llength $unfed] without[expr {[llength $unfed] ? ", first [lindex $unfed 0]" : ""}])"

# macro supplies reach the Metal5 grid
dict for {role inst} $macros {
  set box [$inst getBBox]
  set crossing {}
  foreach net {VDD VSS} {
    set count 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getName] ne "Metal5"} continue
        if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} { incr count }
      }
    }
    lappend crossing $count
  }
  check [expr {[lindex $crossing 0] > 1 && [lindex $crossing 1] > 1}] "$role crossed by Metal5 straps (VDD [lindex $crossing 0], VSS [lindex $crossing 1])"
}

# scan
check [expr {$flops > 0 && [llength $plain_flops] == 0}] "$flops scan flops, [llength $plain_flops] plain[expr {[llength $plain_flops] ? ", first [lindex $plain_flops 0]" : ""}]"
set missing {}
foreach port {scan_en scan_mode} { if {[$block findBTerm $port] eq "NULL"} { lappend missing $port } }
foreach bus {scan_in scan_out} {
  for {set bit 0} {$bit < 8} {incr bit} {
    if {[$block findBTerm "$bus\[$bit\]"] eq "NULL"} { lappend missing "$bus\[$bit\]" }
  }
}
check [expr {[llength $missing] == 0}] "scan ports present ([llength $missing] missing)"

puts "$failures failed"
exit [expr {$failures > 0}]
