source flow/settings.tcl
source flow/lib.tcl

# a metal-only ECO on a routed database: every edit moves an input pin to another net, and no cell is added,
# removed, moved or resized; the touched nets alone are routed again
set start $::env(ECO_START)
set edits $::env(ECO_EDITS)
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
file mkdir $build/reports
set log [open $build/reports/metal_eco.txt w]

read_corner_views
read_db $start
set_thread_count $threads
set block [ord::get_db_block]
set ::clock_tree_built 1
set_parasitics
read_sdc constraints/func.sdc

# every cell as it starts, and every routed wire, to count what the ECO changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set entries {}
  for {set index 0} {$index < [$wire length]} {incr index} { lappend entries [$wire getOpcode $index] [$wire getData $index] }
  return [join $entries ,]
}
set wires_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set wires_before [$net getName] [wire_signature $net]
}

# names as the database keeps them: an escaped name holds its brackets escaped
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "instance $name is not in the database" }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { error "instance $inst_name has no pin $pin" }
  return $iterm
}

# spare cells and their tie nets are dont_touch, which holds against the edits too, so the mark is lifted
# for each connection and set again
proc connect_pin {iterm net} {
  set marked {}
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  foreach object $marked { $object setDoNotTouch 1 }
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}

proc drivers {net} {
  set count 0
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr count } }
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { incr count } }
  return $count
}

proc driver_place {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [center [$iterm getInst]] } }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]]]
  }
  return ""
}

proc distance {a b} {
  if {$a eq "" || $b eq ""} { return 0 }
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the edit list: one edit a line, INSTANCE PIN SOURCE, where SOURCE names the net that the pin moves to by a
# query that survives a rebuild of the layout:
#   pin INSTANCE PIN   the net on that pin as the ECO starts; an open output gets a new net of its own
#   port NAME          an input port's net behind its port buffers
#   net NAME           a net that keeps its name from the RTL
#   function EXPR      a net that carries EXPR over input ports, named nets and register outputs, found by
#                      random simulation of the layout netlist (eco/net_function.py)
set entries {}
set file [open $edits]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 3} { error "edit list: not INSTANCE PIN SOURCE: $line" }
  lappend entries $line
}
close $file
if {![llength $entries]} { error "edit list $edits holds no edit" }

# function queries, all in one simulation of the layout netlist
set functions {}
foreach entry $entries {
  lassign [lindex $entry 2] kind argument
  if {$kind eq "function"} { dict set functions $argument {} }
}
if {[dict size $functions]} {
  write_verilog $build/metal_eco_start.v
  set found [exec python3 eco/net_function.py --liberty $cell_lib --netlist $build/metal_eco_start.v find {*}[dict keys $functions]]
  foreach line [split $found \n] {
    lassign $line sense net function
    if {$sense eq "equal"} { dict lappend functions $function $net }
  }
  file delete $build/metal_eco_start.v
}

# of several nets with the function, one with room for another load and nearest the pin that takes it
set fanout_limit 8
proc choose_net {names place} {
  global fanout_limit
  set best ""
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    set cost [list [expr {[loads $net] >= $fanout_limit}] [distance [driver_place $net] $place]]
    if {$best eq "" || [lindex $cost 0] < [lindex $best 1 0] ||
        ([lindex $cost 0] == [lindex $best 1 0] && [lindex $cost 1] < [lindex $best 1 1])} { set best [list $net $cost] }
  }
  return [lindex $best 0]
}

proc resolve {query place} {
  global functions
  set block [ord::get_db_block]
  lassign $query kind first second
  switch -- $kind {
    pin {
      set iterm [find_iterm $first $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        if {![$iterm isOutputSignal]} { error "$first/$second is an open input, which drives no net" }
        set net [odb::dbNet_create $block [string map {\\ "" [ _ ] _} $first]_$second]
        connect_pin $iterm $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} { error "$first is not an input port" }
      set net [$bterm getNet]
      while {1} {
        set buffers [lmap iterm [$net getITerms] {
          expr {[$iterm isInputSignal] && [is_buffer [[$iterm getInst] getMaster]] ? [$iterm getInst] : [continue]}
        }]
        if {[llength $buffers] != 1 || [loads $net] != 1} break
        set net [[[lindex $buffers 0] findITerm X] getNet]
      }
      return $net
    }
    net {
      # a layout-made name changes with every rebuild
      if {[regexp {^(_\d+_|net\d+|split\d+|rebuffer\d+|clone\d+|hold\d+|input\d+|output\d+)$} $first]} {
        error "net $first is named by the layout, not the RTL"
      }
      set net [$block findNet $first]
      if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $first]] }
      if {$net eq "NULL"} { error "net $first is not in the database" }
      return $net
    }
    function {
      set net [choose_net [dict get $functions $first] $place]
      if {$net eq ""} { error "no net of the layout carries $first" }
      return $net
    }
    default { error "unknown query $kind" }
  }
}

# ECO_ROUTE=0 stops after the edits, to try an edit list on a placed database
set route [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE)}]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }

# ECO_KEEP_LAYERS: layers whose masks the change must keep; the global router gets no capacity on them, so the
# new nets' guides avoid them (a lower top layer would stop the detailed router at the old nets' guides)
set keep_layers [expr {[info exists ::env(ECO_KEEP_LAYERS)] ? $::env(ECO_KEEP_LAYERS) : ""}]
foreach layer $keep_layers { set_global_routing_layer_adjustment $layer 1.0 }
if {$route} { global_route -start_incremental }

# an edited cell is named as it stands, or as {driver QUERY}: the cell that drives the net that QUERY finds
proc edited_inst {name} {
  if {[llength $name] == 2 && [lindex $name 0] eq "driver"} {
    set net [resolve [lindex $name 1] ""]
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] } }
    error "net [$net getName] has no driving cell"
  }
  return $name
}

# edits checked and their nets found before anything changes
set resolved {}
foreach entry $entries {
  lassign $entry inst_name pin query
  set inst_name [edited_inst $inst_name]
  set iterm [find_iterm $inst_name $pin]
  if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} { error "$inst_name/$pin is not a signal input" }
  set net [resolve $query [center [$iterm getInst]]]
  lappend resolved [list $iterm $net $entry]
}
set touched {}
foreach item $resolved {
  lassign $item iterm net entry
  set old [$iterm getNet]
  foreach side [list $old $net] {
    if {$side ne "NULL" && [$side getSigType] eq "CLOCK"} { error "[lrange $entry 0 1]: clock net [$side getName], which the ECO keeps" }
  }
  if {$old ne "NULL"} { dict set touched [$old getName] $old }
  connect_pin $iterm $net
  dict set touched [$net getName] $net
  puts $log [format "edit %s/%s: %s -> %s (%s)" [[$iterm getInst] getName] [lindex $entry 1] [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName] [lindex $entry 2]]
}

# each touched net has exactly one driver once it has loads
dict for {name net} $touched {
  if {[drivers $net] > 1} { error "net $name has [drivers $net] drivers" }
  if {[loads $net] && [drivers $net] == 0} { error "net $name has loads and no driver" }
}

# no cell added, removed, moved or resized
proc cell_changes {} {
  global before block
  set changes {}
  set now {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set now $name 1
    if {![dict exists $before $name]} {
      lappend changes "added $name"
    } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
      lappend changes "changed $name"
    }
  }
  foreach name [dict keys $before] {
    if {![dict exists $now $name]} { lappend changes "removed $name" }
  }
  return $changes
}
set changes [cell_changes]
if {[llength $changes]} { error "the edits change cells: [lrange $changes 0 9]" }
puts $log "[llength $resolved] edits on [dict size $touched] nets, no cell added, removed, moved or resized"

# the edited netlist against the patched one by random simulation, before any routing; each spare flip-flop
# that holds a new register is named in ECO_PAIRS as SPARE=REGISTER
if {[info exists ::env(ECO_PATCHED)]} {
  write_verilog $build/metal_eco_edited.v
  set pairs {}
  foreach pair [expr {[info exists ::env(ECO_PAIRS)] ? $::env(ECO_PAIRS) : ""}] { lappend pairs --pair $pair }
  set status [catch {exec python3 eco/net_function.py --liberty $cell_lib --netlist $build/metal_eco_edited.v \
    compare --patched $::env(ECO_PATCHED) {*}$pairs > $build/reports/metal_eco_compare.txt} message]
  file delete $build/metal_eco_edited.v
  if {$status} { error "the edited netlist differs from $::env(ECO_PATCHED): see $build/reports/metal_eco_compare.txt" }
  puts $log "edited netlist equal to $::env(ECO_PATCHED) at every endpoint under random simulation"
}

if {!$route} {
  write_db $build/edited.odb
  write_verilog $build/edited.v
  close $log
  exit
}

# the touched nets' wires go, and the global router gives them new guides
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $build/reports/metal_eco_congestion.rpt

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
puts $log "[dict size $held] routed nets with a non-default rule held as they are"

detailed_route -output_drc $build/reports/metal_eco_drc.rpt -save_guide_updates -verbose 1

# no diode can be added, so an antenna is fixed in the edit list (a spare diode, or a source nearer the pin)
set antennas [check_antennas -report_file $build/reports/metal_eco_antenna.txt]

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

# router markers left in its report
set violations 0
if {[file exists $build/reports/metal_eco_drc.rpt]} {
  set file [open $build/reports/metal_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}

# what the ECO changed: cells, and nets whose wires differ from the start
set changes [cell_changes]
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_signature $net]} { lappend rerouted $name }
}
set untouched [lmap name $rerouted { expr {[dict exists $touched $name] ? [continue] : $name} }]
# the edited nets' wires and the cells whose pins moved, in microns, for the picture of the change
set file [open $build/reports/metal_eco_wires.txt w]
dict for {name net} $touched {
  if {[$net getWire] eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} continue
      puts $file [format "wire %s %.3f %.3f %.3f %.3f" $name {*}[lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] { microns $value }]]
    }
  }
}
foreach item $resolved {
  set inst [[lindex $item 0] getInst]
  set box [$inst getBBox]
  puts $file [format "cell %s %.3f %.3f %.3f %.3f" [$inst getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]]
}
close $file

# wires of the rerouted nets on a layer whose mask is kept, or on a via that reaches it
set kept_shapes 0
foreach name $rerouted {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" || ![llength $keep_layers]} continue
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers { if {$layer in $keep_layers} { incr kept_shapes; puts $log "kept layer $layer used by $name" } }
    }
  }
}

set file [open $build/reports/metal_eco_rerouted.txt w]
foreach name $rerouted { puts $file "[expr {[dict exists $touched $name] ? {edited   } : {neighbour}}] $name" }
close $file
puts $log "cells added, removed, moved or resized: [llength $changes]"
puts $log "nets routed again: [llength $rerouted] ([dict size $touched] touched, [llength $untouched] neighbours: [lrange $untouched 0 19])"
puts $log "router violations: $violations"
puts $log "antenna violations: $antennas"

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# touched nets on parasitics extracted from the routed layout at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/metal_eco.spef
set file [open $build/metal_eco.spef]
set text [read $file]
close $file
dict for {corner spread} $extraction_spread {
  set file [open $build/metal_eco_$corner.spef w]
  puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $spread PF"] $text]
  close $file
}
file delete $build/metal_eco.spef

proc sta_name {name} { return [string map {\\ ""} $name] }
set failures 0
foreach mode {func shift} {
  read_sdc constraints/$mode.sdc
  dict for {corner spread} $extraction_spread { read_spef -corner $corner $build/metal_eco_$corner.spef }

  # slew, capacitance and fanout on the touched nets' pins
  set report $build/reports/metal_eco_electrical_$mode.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set names {}
  dict for {name net} $touched {
    lappend names [sta_name $name]
    foreach iterm [$net getITerms] { lappend names "[sta_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" }
  }
  set file [open $report]
  foreach line [split [read $file] \n] {
    set first [lindex [string trim $line] 0]
    if {$first ne "" && $first in $names} {
      puts $log "$mode electrical: [string trim $line]"
      incr failures
    }
  }
  close $file

  # worst setup and hold slack of the paths through each touched net
  dict for {name net} $touched {
    if {![loads $net] || [drivers $net] == 0} continue
    set row [format "%-6s %-40s" $mode [sta_name $name]]
    foreach corner [dict keys $extraction_spread] {
      foreach side {max min} {
        set paths [find_timing_paths -through [get_nets [sta_name $name]] -path_delay $side -corner $corner]
        if {![llength $paths]} {
          append row [format " %s %s none" $corner $side]
          continue
        }
        set slack [get_property [lindex $paths 0] slack]
        append row [format " %s %s %.3f" $corner $side $slack]
        if {$slack < 0} { incr failures }
      }
    }
    puts $log $row
  }
}
foreach corner [dict keys $extraction_spread] { file delete $build/metal_eco_$corner.spef }
close $log

set file [open $build/reports/metal_eco_counts.txt w]
puts $file "cells_changed [llength $changes]"
puts $file "nets_touched [dict size $touched]"
puts $file "nets_rerouted [llength $rerouted]"
puts $file "router_violations $violations"
puts $file "antenna_violations $antennas"
puts $file "electrical_and_timing_failures $failures"
puts $file "shapes_on_kept_layers $kept_shapes"
close $file

# a failed ECO keeps its reports and leaves no final database
if {[llength $changes] || $violations || $antennas || $failures || $kept_shapes} {
  file delete $build/final.odb $build/final.def $build/final.v
  error "metal-only ECO failed: [llength $changes] cell changes, $violations router and $antennas antenna violations, $failures electrical or timing failures on touched nets, $kept_shapes shapes on kept layers"
}
