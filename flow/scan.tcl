source flow/settings.tcl
source flow/lib.tcl

load_stage 4_place
read_sdc constraints/func.sdc
# the scan nets are constants in both modes, and would get no buffers
unset_case_analysis [get_ports {scan_en scan_in[*]}]
set_parasitics
set_dont_use $resize_dont_use
set block [ord::get_db_block]

# units ordered in columns that alternate up and down, eastward or westward
proc serpentine {units direction} {
  global scan_column unit_x unit_y
  set keyed {}
  foreach unit $units {
    set column [expr {int($unit_x($unit) / $scan_column)}]
    set rank [expr {$direction eq "east" ? $column : -$column}]
    lappend keyed [list $unit $rank [expr {$column % 2 ? -$unit_y($unit) : $unit_y($unit)}]]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] { lindex $entry 0 }]
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
      }
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

# a buffer beside a port, legalized later with the rest
proc port_buffer {name port} {
  global port_buffer block
  set master [[ord::get_db] findMaster $port_buffer]
  set inst [odb::dbInst_create $block $master $name]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# scan flops by clock
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} { dict set scan_flops [$inst getName] $inst }
}
set domain {}
dict for {clock chains} $scan_chains {
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[dict exists $scan_flops [$inst getName]]} { dict set domain [$inst getName] $clock }
  }
}
set unclocked [lmap name [dict keys $scan_flops] { expr {[dict exists $domain $name] ? [continue] : $name} }]
if {[llength $unclocked]} { error "[llength $unclocked] scan flops on no chain clock, first [lindex $unclocked 0]" }

# a synchronizer's first stage goes with its second, so that no chain ends on it
set partner {}
foreach name [dict keys $scan_flops] {
  if {![string match $scan_first_stages $name]} continue
  set loads {}
  foreach iterm [[output_net [dict get $scan_flops $name]] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set second [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] ne [[$second getMaster] findMTerm D] || ![dict exists $scan_flops [$second getName]]} {
    error "first stage $name does not feed a single second stage"
  }
  dict set partner $name [$second getName]
}
set seconds [dict values $partner]

# chain units, one flop or a synchronizer pair each, with the scheduled offset of their group
set units {}
set index 0
foreach name [dict keys $scan_flops] {
  if {$name in $seconds} continue
  set members [list [dict get $scan_flops $name]]
  if {[dict exists $partner $name]} { lappend members [dict get $scan_flops [dict get $partner $name]] }
  set unit_insts($index) $members
  lassign [center [lindex $members 0]] unit_x($index) unit_y($index)
  set group [expr {[dict get $domain $name] eq "clk_core" ? [sink_group [lindex $members 0]] : "other"}]
  set unit_offset($index) [expr {[dict exists $skew_schedule $group] ? [dict get $skew_schedule $group] : 0}]
  dict lappend units [dict get $domain $name] $index
  incr index
}

# bands of equal flop count from south to north, each given to the chain whose scan_in lies in that order
set chain_units {}
dict for {clock chains} $scan_chains {
  set members [lsort -command {apply {{a b} { global unit_y; expr {$unit_y($a) < $unit_y($b) ? -1 : $unit_y($a) > $unit_y($b)} }}} [dict get $units $clock]]
  set total 0
  foreach unit $members { incr total [llength $unit_insts($unit)] }
  set by_port [lsort -command {apply {{a b} {
    set ya [[[ord::get_db_block] findBTerm "scan_in\[$a\]"] getBBox]
    set yb [[[ord::get_db_block] findBTerm "scan_in\[$b\]"] getBBox]
    expr {[$ya yMin] - [$yb yMin]}
  }}} $chains]
  set count [llength $chains]
  set band 0
  set filled 0
  set bands {}
  foreach unit $members {
    dict lappend bands $band $unit
    incr filled [llength $unit_insts($unit)]
    if {$filled >= ($band + 1) * $total / double($count) && $band < $count - 1} { incr band }
  }
  dict for {band band_units} $bands {
    set half [expr {[llength $band_units] / 2}]
    set order [concat [serpentine [lrange $band_units 0 $half-1] east] [serpentine [lrange $band_units $half end] west]]
    # earlier groups first, so that a chain crosses an offset at most once
    set order [lsort -command {apply {{a b} { global unit_offset; expr {$unit_offset($a) < $unit_offset($b) ? 1 : $unit_offset($a) > $unit_offset($b) ? -1 : 0} }}} $order]
    dict set chain_units [lindex $by_port $band] $order
  }
}

# scan enable on every flop
set scan_enable [[$block findBTerm scan_en] getNet]
# from behind the port buffer
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal] && [is_buffer [[$iterm getInst] getMaster]]} { set scan_enable [[[$iterm getInst] findITerm X] getNet] }
}
dict for {name inst} $scan_flops { connect_pin $inst SCE $scan_enable }

# stitching, with a buffer at each scan port
file mkdir $build/reports
set report [open $build/reports/5_scan_chains.txt w]
puts $report [format "%-6s %-9s %7s %10s %9s  %s" chain clock length wire_um crossings "first ... last"]
foreach chain [lsort -integer [dict keys $chain_units]] {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]

  # the netlist ties scan_out low, and that driver goes with its tie cell
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $driver
    foreach net $inputs {
      set rest [$net getITerms]
      if {[llength $rest] == 1 && [string match *tie* [[[[lindex $rest 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $rest 0] getInst]
        odb::dbNet_destroy $net
      }
    }
  }

  set flops {}
  foreach unit [dict get $chain_units $chain] { lappend flops {*}$unit_insts($unit) }
  set in_buffer [port_buffer "scan_in_buffer_$chain" $in_port]
  connect_pin $in_buffer A [$in_port getNet]
  set previous [odb::dbNet_create $block "scan_in_$chain"]
  connect_pin $in_buffer X $previous
  set wire 0.0
  set crossings 0
  set last_offset ""
  set last_place [center $in_buffer]
  foreach unit [dict get $chain_units $chain] {
    if {$last_offset ne "" && $unit_offset($unit) != $last_offset} { incr crossings }
    set last_offset $unit_offset($unit)
    foreach inst $unit_insts($unit) {
      connect_pin $inst SCD $previous
      set previous [output_net $inst]
      set place [center $inst]
      set wire [expr {$wire + abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])}]
      set last_place $place
    }
  }
  set out_buffer [port_buffer "scan_out_buffer_$chain" $out_port]
  connect_pin $out_buffer A $previous
  connect_pin $out_buffer X $out_net
  set clock [dict get $domain [[lindex $flops 0] getName]]
  puts $report [format "%-6d %-9s %7d %10.0f %9d  %s ... %s" $chain $clock [llength $flops] $wire $crossings [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# chain nets and the scan enable get buffered like any other
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin
detailed_placement
check_placement -verbose

save_stage 5_scan
