source flow/settings.tcl
source flow/lib.tcl

set from $::env(ECO_FROM)
set to $::env(ECO_TO)
load_stage $from corners
set ::clock_tree_built 1
set_parasitics
set_dont_use $resize_dont_use
set block [ord::get_db_block]

# parasitics of the routed layout at each corner, extracted by flow/extract.tcl, read before and after the
# constraints, so that port budgets count from the registers as routed
dict for {corner spread} $extraction_spread { read_spef -corner $corner $build/${from}_$corner.spef }
read_sdc constraints/func.sdc
dict for {corner spread} $extraction_spread { read_spef -corner $corner $build/${from}_$corner.spef }
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# new and changed nets from here on are routed at the end
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -start_incremental

# every cell as routed, to find what the repairs change
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# a macro clocked too early at the slow corner gets one more offset buffer at its clock pin
set late_derate 1.05
set offset_limit [expr {[dict get $skew_schedule macros] + 0.15}]
set offset_buffers 0
proc macro_offset {inst} {
  set late {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set arrival [clock_arrival $pin max]
    if {$arrival ne ""} { lappend late $arrival }
  }
  set common [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  return [expr {($common - [clock_arrival [get_pins [$inst getName]/A_CLK] max]) / $::late_derate}]
}
set macros [find_macros]
foreach role $early_roles {
  set inst [dict get $macros $role]
  set offset [macro_offset $inst]
  puts [format "%s offset %.3f ns at the slow corner" $role $offset]
  if {$offset <= $offset_limit} continue
  set iterm [$inst findITerm A_CLK]
  set box [$iterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set y [expr {$y + ($y > [lindex [center $inst] 1] ? 25 : -25)}]
  insert_buffer -net [[$iterm getNet] getName] -buffer_cell $offset_buffer -location [list $x $y] \
    -buffer_name clk_core_offset_${to}_$role -net_name clk_core_offset_${to}_$role
  [$iterm getNet] setSigType CLOCK
  puts [format "%s offset buffer added at its clock pin" $role]
  incr offset_buffers
}

# fanout and slew, then hold in both modes
# the margin covers the offset buffers above, whose nets have no parasitics until they are routed
set eco_hold_margin 0.06
# a routed hold slack under the floor is repaired too, so that the block's views leave the chip's
# extraction some margin (route-17 first came out at +0.008 ns on a ring bank's A_DIN at the fast corner)
set eco_hold_floor 0.03
repair_design -slew_margin $repair_slew_margin
foreach mode {func shift} {
  read_sdc constraints/$mode.sdc
  if {[sta::worst_slack_cmd min] < $eco_hold_floor || $offset_buffers} { repair_timing -hold -hold_margin $eco_hold_margin }
}
read_sdc constraints/func.sdc
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# only new and changed cells move in legalization
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} { $inst setPlacementStatus [lindex [dict get $before $name] 3] }
}
check_placement -verbose
puts "[llength $changed] cells added or resized"

# wires of every net that touches a new, resized or moved cell are routed again; with no change
# the routed database stands as it is
if {[llength $changed]} {
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "[dict size $nets] nets routed again"
  global_route -end_incremental -congestion_report_file $build/reports/${to}_congestion.rpt

  # the router reads a routed wire back at the layer's default width whatever its non-default rule, so at
  # every jog of the trunk it sees spacing faults within the net, reroutes pieces of it and leaves pins
  # open; the trunk's own wires and guides are therefore put aside, and the router sees its shapes as
  # special wiring, which it neither reroutes nor rewrites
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
    # the router empties the wire of a special net and stops on its guides (DRT-0218), so both wait aside
    # until routing ends
    set wire [$net getWire]
    $wire detach
    $net clearGuides
    $net setSpecial
    dict set held [$net getName] [list $net $wire $guides]
  }
  puts "[dict size $held] routed nets with a non-default rule held as they are"

  detailed_route -output_drc $build/reports/${to}_drc.rpt -save_guide_updates -verbose 1
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antenna_diodes
    detailed_route -output_drc $build/reports/${to}_drc.rpt -save_guide_updates -verbose 1
  }

  # held nets back as they were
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
}

save_stage $to
