proc read_views {} {
  global tech_lef cell_lef macro_lefs cell_lib macro_libs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
  read_liberty $cell_lib
  foreach lib $macro_libs { read_liberty $lib }
}

# both timing corners in one session for repair, or one of them for a report
proc read_corner_views {{only ""}} {
  global tech_lef cell_lef macro_lefs timing_corners platform sram_views macro_masters
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
  set corners [expr {$only eq "" ? $timing_corners : [dict filter $timing_corners key $only]}]
  define_corners {*}[dict keys $corners]
  dict for {corner views} $corners {
    lassign $views cell_corner sram_corner
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner.lib
    foreach master $macro_masters { read_liberty -corner $corner $sram_views/lib/${master}_$sram_corner.lib }
  }
}

proc load_stage {name {views single}} {
  global build threads timing_corners
  set_thread_count $threads
  if {$views eq "corners"} {
    read_corner_views
  } elseif {[dict exists $timing_corners $views]} {
    read_corner_views $views
  } else {
    read_views
  }
  read_db $build/$name.odb
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb.new
  file rename -force $build/$name.odb.new $build/$name.odb
}

proc set_parasitics {} {
  global platform signal_layer_min signal_layer_max
  source $platform/setRC.tcl
  set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
}

# one instance of each role in the macro table, found by master and name
proc find_macros {} {
  global macro_table
  set found {}
  foreach {role master pattern} $macro_table {
    set matches {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
        lappend matches $inst
      }
    }
    if {[llength $matches] != 1} {
      error "macro $role: [llength $matches] instances of $master match {$pattern}"
    }
    dict set found $role [lindex $matches 0]
  }
  return $found
}

# y of the centre line between the macro rows, where the clock trunk runs
proc channel_centre {} {
  global north_row south_row
  set macros [find_macros]
  set north_bottom [tcl::mathfunc::min {*}[lmap role $north_row { microns [[[dict get $macros $role] getBBox] yMin] }]]
  set south_top [tcl::mathfunc::max {*}[lmap role $south_row { microns [[[dict get $macros $role] getBBox] yMax] }]]
  return [expr {($north_bottom + $south_top) / 2}]
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  return $names
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|dlygate)} [$master getName]]
}

# whether a net reaches a macro input directly or through buffers and delay cells
proc drives_macro {net {depth 3}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { return 1 }
    if {$depth == 0 || ![is_buffer $master]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [drives_macro [$output getNet] [expr {$depth - 1}]]} { return 1 }
    }
  }
  return 0
}

# sink group of a clk_core register or macro, as named in the skew schedule
proc sink_group {inst} {
  if {[[$inst getMaster] isBlock]} { return macros }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [drives_macro [$iterm getNet]]} { return macro_inputs }
  }
  return core
}

# late or early clock arrival at a pin, in ns, over the loaded corners
proc clock_arrival {pin side} {
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} { return "" }
  return [expr {[$path arrival] * 1e9}]
}

# parasitics extracted from the routed layout; capacitance spread to the corner as sign-off spreads the nominal rules
proc extract_corner {corner {keep ""}} {
  global build extraction_rules extraction_spread
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  set spef $build/$corner.[pid].spef
  write_spef $spef.raw
  set file [open $spef.raw]
  set text [read $file]
  close $file
  set file [open $spef w]
  puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $extraction_spread $corner] PF"] $text]
  close $file
  file delete $spef.raw
  read_spef $spef
  if {$keep ne ""} {
    file rename -force $spef $keep
  } else {
    file delete $spef
  }
}

# global route as the routing stage runs it; stops on any overflow
proc global_route_plan {{congestion 7_route_congestion.rpt}} {
  global build signal_layer_min signal_layer_max clock_layer_min route_adjustments
  # the clock range binds only nets without register pins, so the trunk and the upper tree run on Metal4 and Metal5
  set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
  foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
  file mkdir $build/reports
  global_route -congestion_iterations 100 -congestion_report_file $build/reports/$congestion -verbose
  estimate_parasitics -global_routing
}

# Diode insertion legalizes the cells around each new diode and leaves them PLACED, fixed spare cells too. The
# spares keep their places, which the floorplan check holds, so they are fixed again.
proc repair_antenna_diodes {} {
  global antenna_cell
  repair_antennas $antenna_cell -iterations 5 -ratio_margin 20
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      puts "[$inst getName] left [$inst getPlacementStatus] by the diode repair, fixed again"
      $inst setPlacementStatus FIRM
    }
  }
}
