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

# spare pool, against the plan that the floorplan stage wrote
set plan_file $build/reports/2_floorplan_spares.txt
set planned_clusters {}
set planned_cells {}
if {[file exists $plan_file]} {
  set file [open $plan_file]
  gets $file
  while {[gets $file line] > 0} { dict set planned_clusters [lindex $line 0] [lrange $line 1 end] }
  gets $file
  while {[gets $file line] >= 0} { dict set planned_cells [lindex $line 0] [lrange $line 1 end] }
  close $file
}
check [expr {[dict size $planned_clusters] > 0 && [dict size $planned_cells] > 0}] "spare plan $plan_file: [dict size $planned_clusters] clusters, [dict size $planned_cells] cells"

set spares {}
set unnamed {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {[regexp {^(spare_[a-z][0-9]+)_([a-z]+)[0-9]+$} [$inst getName] -> cluster kind]} {
    dict set spares [$inst getName] [list $inst $cluster $kind]
  } else {
    lappend unnamed [$inst getName]
  }
}
set clusters [lsort -unique [lmap entry [dict values $spares] { lindex $entry 1 }]]
check [expr {$clusters eq [lsort [dict keys $planned_clusters]] && [llength $unnamed] == 0}] \
  "[llength $clusters] spare clusters, [dict size $planned_clusters] planned ([llength $unnamed] spare cells outside a cluster's names)"
set missing [lmap name [dict keys $planned_cells] { expr {[dict exists $spares $name] ? [continue] : $name} }]
set extra [lmap name [dict keys $spares] { expr {[dict exists $planned_cells $name] ? [continue] : $name} }]
check [expr {[llength $missing] == 0 && [llength $extra] == 0}] "[dict size $spares] spare cells, [dict size $planned_cells] planned ([llength $missing] missing, [llength $extra] not planned[expr {[llength $missing] ? ", first missing [lindex $missing 0]" : ""}])"

# kinds, places, fixed state and dont_touch of each cell
set wrong_kinds {}
foreach cluster $clusters {
  set found {}
  dict for {name entry} $spares {
    lassign $entry inst owner kind
    if {$owner eq $cluster} { dict lappend found $kind [[$inst getMaster] getName] }
  }
  set flops [expr {[dict exists $planned_clusters $cluster] ? [llength [lrange [dict get $planned_clusters $cluster] 3 end]] : 1}]
  foreach {kind master count} $spare_kinds {
    if {$kind eq "flop"} { set count $flops }
    if {![dict exists $found $kind] || [dict get $found $kind] ne [lrepeat $count $master]} { lappend wrong_kinds "$cluster $kind" }
    dict unset found $kind
  }
  if {[dict size $found]} { lappend wrong_kinds "$cluster [dict keys $found]" }
}
check [expr {[llength $wrong_kinds] == 0}] "kinds and masters of every cluster ([llength $wrong_kinds] wrong[expr {[llength $wrong_kinds] ? ", first [lindex $wrong_kinds 0]" : ""}])"
set moved {}
set loose {}
set touchable {}
dict for {name entry} $spares {
  lassign $entry inst cluster kind
  if {[dict exists $planned_cells $name]} {
    lassign [dict get $planned_cells $name] master x y orient
    lassign [$inst getLocation] inst_x inst_y
    if {abs([microns $inst_x] - $x) > 0.005 || abs([microns $inst_y] - $y) > 0.005 || [$inst getOrient] ne $orient} {
      lappend moved [format "%s at (%.2f %.2f) %s, planned (%.2f %.2f) %s" $name [microns $inst_x] [microns $inst_y] [$inst getOrient] $x $y $orient]
    }
  }
  if {[$inst getPlacementStatus] ne "FIRM"} { lappend loose "$name [$inst getPlacementStatus]" }
  # a dont_touch flip-flop would stop the tree builder
  if {$kind ne "flop" && ![$inst isDoNotTouch]} { lappend touchable $name }
}
check [expr {[llength $moved] == 0}] "every spare cell at its planned place ([llength $moved] moved[expr {[llength $moved] ? ", first [lindex $moved 0]" : ""}])"
check [expr {[llength $loose] == 0}] "every spare cell fixed ([llength $loose] not[expr {[llength $loose] ? ", first [lindex $loose 0]" : ""}])"
check [expr {[llength $touchable] == 0}] "every spare cell but the flip-flops dont_touch ([llength $touchable] not[expr {[llength $touchable] ? ", first [lindex $touchable 0]" : ""}])"

# a metal-only ECO's database: the inputs that its edit report names are rewired by design
set rewired {}
if {[info exists ::env(ECO_EDIT_REPORT)]} {
  set file [open $::env(ECO_EDIT_REPORT)]
  foreach line [split [read $file] \n] {
    if {[regexp {^edit (spare_\S+): } $line -> pin]} { dict set rewired [string map {\\ ""} $pin] 1 }
  }
  close $file
  check [expr {[dict size $rewired] > 0}] "spare inputs rewired by the ECO in $::env(ECO_EDIT_REPORT): [dict size $rewired]"
}

# tie nets: at most spare_tie_loads inputs each, and every data input of a cluster on one of its tie nets
set heavy {}
set untied {}
set most 0
dict for {name entry} $spares {
  lassign $entry inst cluster kind
  switch $kind {
    tie {
      set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
      set loads [expr {$net eq "NULL" ? 0 : [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]}]
      set most [expr {max($most, $loads)}]
      if {$net eq "NULL" || $loads > $spare_tie_loads || [$net getName] ne [string map {_tie _low} $name] || ![$net isDoNotTouch]} { lappend heavy "$name $loads" }
    }
    diode {}
    default {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || ($kind eq "flop" && [[$iterm getMTerm] getName] ne "D")} continue
        if {[dict exists $rewired "$name/[[$iterm getMTerm] getName]"]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match ${cluster}_low* [$net getName]]} { lappend untied "$name/[[$iterm getMTerm] getName]" }
      }
    }
  }
}
check [expr {[llength $heavy] == 0}] "every spare tie net dont_touch with at most $spare_tie_loads loads, most $most ([llength $heavy] not[expr {[llength $heavy] ? ", first [lindex $heavy 0]" : ""}])"
check [expr {[llength $untied] == 0}] "every spare data input[expr {[dict size $rewired] ? " that the ECO keeps" : ""}] tied low in its cluster ([llength $untied] not[expr {[llength $untied] ? ", first [lindex $untied 0]" : ""}])"

# every standard cell within spare_reach of a cluster's centre
set boxes {}
dict for {name entry} $spares {
  lassign $entry inst cluster kind
  set box [$inst getBBox]
  if {![dict exists $boxes $cluster]} { dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  lassign [dict get $boxes $cluster] x0 y0 x1 y1
  dict set boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
set centres {}
dict for {cluster box} $boxes {
  lassign $box x0 y0 x1 y1
  lappend centres [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]
}
set worst 0.0
set worst_cell ""
set far 0
set counted 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] getType] ni {CORE CORE_ANTENNACELL} || [string match spare_* [$inst getName]]} continue
  lassign [center $inst] x y
  set nearest inf
  foreach {centre_x centre_y} $centres { set nearest [expr {min($nearest, abs($x - $centre_x) + abs($y - $centre_y))}] }
  incr counted
  if {$nearest > $spare_reach} { incr far }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}
check [expr {[llength $centres] > 0 && $far == 0}] [format "%d standard cells within %.0f um of a spare cluster, farthest %.1f um (%s), %d beyond" $counted $spare_reach $worst $worst_cell $far]

# clock root and gating of a pin through the tree's buffers, and the net that drives a pin through buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [list [[lindex [$net getBTerms] 0] getName] free] }
    set driver [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }]
    if {[llength $driver] != 1} { return {none free} }
    set inst [[lindex $driver 0] getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { return [list [lindex [clock_root [$inst findITerm CLK]] 0] gated] }
    if {![is_buffer [$inst getMaster]]} { return {none free} }
    set net [[$inst findITerm A] getNet]
  }
  return {none free}
}
proc reset_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }]
    if {[llength $driver] != 1 || ![is_buffer [[[lindex $driver 0] getInst] getMaster]]} { return $net }
    set net [[[[lindex $driver 0] getInst] findITerm A] getNet]
  }
  return NULL
}

# the reset that most registers of each clock share, constants aside
set domain_resets {}
foreach inst [$block getInsts] {
  if {[$inst findITerm RESET_B] eq "NULL" || [$inst findITerm CLK] eq "NULL" || [string match spare_* [$inst getName]]} continue
  set root [reset_root [$inst findITerm RESET_B]]
  if {$root eq "NULL"} continue
  set drivers [lmap iterm [$root getITerms] { expr {[$iterm isOutputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]} }]
  if {[lindex $drivers 0] in [list [lindex $tie_high 0] [lindex $tie_low 0]]} continue
  dict incr domain_resets [list [lindex [clock_root [$inst findITerm CLK]] 0] [$root getName]]
}
set wrong_flops {}
set spare_domain {}
dict for {name entry} $spares {
  lassign $entry inst cluster kind
  if {$kind ne "flop"} continue
  lassign [clock_root [$inst findITerm CLK]] clock gating
  dict set spare_domain $name $clock
  set planned [expr {[dict exists $planned_clusters $cluster] ? [lindex [dict get $planned_clusters $cluster] 3+[string index $name end]] : ""}]
  set reset [reset_root [$inst findITerm RESET_B]]
  set expected [lindex [lsort -stride 2 -index 1 -integer -decreasing [dict filter $domain_resets script {key count} { expr {[lindex $key 0] eq $clock} }]] 0 1]
  if {$clock ne $planned || $gating ne "free" || $reset eq "NULL" || [$reset getName] ne $expected} {
    lappend wrong_flops "$name on $clock ($gating), planned $planned, reset [expr {$reset eq "NULL" ? "none" : [$reset getName]}], domain's $expected"
  }
}
check [expr {[dict size $spare_domain] > 0 && [llength $wrong_flops] == 0}] "[dict size $spare_domain] spare flip-flops on their planned clock, ungated, on its domain's reset ([llength $wrong_flops] not[expr {[llength $wrong_flops] ? ", first [lindex $wrong_flops 0]" : ""}])"

# near the registers that ECO 1 touched, enough for a change of its size
set eco_registers {
  u_registers.detector_mask* u_registers.tdc_config_detector_mask* u_tdc_port.detector_mask*
  u_binner.stage1_photon* u_binner.pin_enable* {u_registers.apb_prdata\[[234]\]*}
}
set eco_reach 150
set eco_needs {gates 36 mux 7 flops 6 buffers 3}
set eco_places {}
set unmatched {}
foreach pattern $eco_registers {
  set matched 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]] || [$inst findITerm CLK] eq "NULL"} continue
    lappend eco_places [center $inst]
    incr matched
  }
  if {!$matched} { lappend unmatched $pattern }
}
check [expr {[llength $unmatched] == 0}] "[llength $eco_places] registers that ECO 1 touched ([llength $unmatched] patterns unmatched[expr {[llength $unmatched] ? ", first [lindex $unmatched 0]" : ""}])"
set near {gates 0 mux 0 flops 0 buffers 0}
dict for {name entry} $spares {
  lassign $entry inst cluster kind
  lassign [center $inst] x y
  set nearest inf
  foreach place $eco_places { set nearest [expr {min($nearest, abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]))}] }
  if {$nearest > $eco_reach} continue
  if {$kind in {inv nand nor aoi mux xor}} { dict incr near gates }
  if {$kind eq "mux"} { dict incr near mux }
  if {$kind eq "buf"} { dict incr near buffers }
  if {$kind eq "flop" && [dict get $spare_domain $name] in {pclk clk_tdc}} { dict incr near flops }
}
set short [lmap {what count} $eco_needs { expr {[dict get $near $what] >= $count ? [continue] : $what} }]
check [expr {[llength $eco_places] > 0 && [llength $short] == 0}] "within $eco_reach um of ECO 1's registers: [dict get $near gates] spare gates (36), [dict get $near mux] MUX2 (7), [dict get $near flops] pclk and clk_tdc flip-flops (6), [dict get $near buffers] buffers (3)"

# starting utilization with the pool, from the floorplan stage
set pool_limit 52.5
set pool_utilization ""
if {[file exists $build/reports/2_floorplan_utilization.txt]} {
  set file [open $build/reports/2_floorplan_utilization.txt]
  regexp {([0-9.]+)% with it} [read $file] -> pool_utilization
  close $file
}
check [expr {$pool_utilization ne "" && $pool_utilization < $pool_limit}] "starting utilization with the spare pool ${pool_utilization}%, below $pool_limit%"

puts "$failures failed"
exit [expr {$failures > 0}]
