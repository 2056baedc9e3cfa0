source flow/settings.tcl
source flow/lib.tcl

load_stage 5_scan corners
read_sdc constraints/func.sdc
set_parasitics
# the upper tree runs on Metal4 and Metal5, so its estimate takes their resistance, not the platform's
set_wire_rc -clock -layer Metal4
set_dont_use $resize_dont_use
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc new_buffer {cell name x y input} {
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [dbu [expr {$x - [microns [$master getWidth]] / 2}]] [dbu [expr {$y - [microns [$master getHeight]] / 2}]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [new_net ${name}_out]
  [$inst findITerm X] connect $output
  return $output
}

# clk_core macros come off the clock until the tree is built
set macros [find_macros]
set early_macros [lmap role $early_roles { dict get $macros $role }]
foreach inst $early_macros { [$inst findITerm A_CLK] disconnect }

# trunk on the channel centre line, between the macro rows
set channel_y [channel_centre]
set root_net [[$block findBTerm clk_core] getNet]
set sinks [lmap iterm [$root_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
foreach iterm $sinks { $iterm disconnect }

# buffers at equal wire lengths along every path from the root to a tap, about trunk_spacing apart;
# each node splits its span in halves, so that every tap sits behind the same wire and buffers
set middle [expr {($core_left + $core_right) / 2}]
set tap_span [expr {($core_right - $core_left) / $trunk_taps}]
set trunk_start [expr {$core_left + 2}]
set path [expr {$middle - $trunk_start}]
for {set span [expr {$core_right - $core_left}]} {$span > $tap_span * 1.01} {set span [expr {$span / 2}]} {
  set path [expr {$path + $span / 4}]
}
set stage_length [expr {$path / ceil($path / $trunk_spacing)}]
set trunk_nets [list $root_net]
set taps {}

proc trunk_segment {net from to start span label} {
  global stage_length channel_y trunk_buffer trunk_nets taps tap_span
  set length [expr {abs($to - $from)}]
  set sign [expr {$to >= $from ? 1 : -1}]
  for {set step [expr {int(floor(($start + 0.5) / $stage_length)) + 1}]} {$step * $stage_length <= $start + $length + 0.5} {incr step} {
    set x [expr {$from + $sign * ($step * $stage_length - $start)}]
    set net [new_buffer $trunk_buffer clk_core_trunk_${label}_$step $x $channel_y $net]
    lappend trunk_nets $net
  }
  if {$span <= $tap_span * 1.01} {
    lappend taps [list $net $to]
    return
  }
  set reach [expr {$span / 4}]
  trunk_segment $net $to [expr {$to - $reach}] [expr {$start + $length}] [expr {$span / 2}] ${label}w
  trunk_segment $net $to [expr {$to + $reach}] [expr {$start + $length}] [expr {$span / 2}] ${label}e
}

set net [new_buffer $trunk_buffer clk_core_trunk_root $trunk_start $channel_y $root_net]
lappend trunk_nets $net
trunk_segment $net $trunk_start $middle 0 [expr {$core_right - $core_left}] run
set tap_nets [lmap tap $taps { lindex $tap 0 }]
set trunk_nets [lmap net $trunk_nets { expr {$net in $tap_nets ? [continue] : $net} }]

# every other clk_core sink goes to the tap nearest to it along the channel
foreach iterm $sinks {
  set x [lindex [center [$iterm getInst]] 0]
  set nearest [lindex [lsort -real -index 1 [lmap tap $taps { list [lindex $tap 0] [expr {abs([lindex $tap 1] - $x)}] }]] 0 0]
  $iterm connect $nearest
}

# every tap's tree must be as deep as the others, which needs more sinks than two buffer levels serve: a tap with
# fewer than one leaf cluster gets no tree and its sinks see the trunk's arrival, about 0.65 ns early at the slow
# corner, and one with 32 sinks got a tree one level short, 0.39 ns early; such a tap goes, and its sinks join the
# nearest other tap
set tap_least_sinks [expr {$cts_cluster_size * $clock_fanout}]
foreach tap $taps {
  set net [lindex $tap 0]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] >= $tap_least_sinks} continue
  set taps [lsearch -all -inline -not -exact $taps $tap]
  foreach iterm $loads {
    set x [lindex [center [$iterm getInst]] 0]
    set nearest [lindex [lsort -real -index 1 [lmap other $taps { list [lindex $other 0] [expr {abs([lindex $other 1] - $x)}] }]] 0 0]
    $iterm disconnect
    $iterm connect $nearest
  }
  odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
  odb::dbNet_destroy $net
}
set tap_nets [lmap tap $taps { lindex $tap 0 }]

# trunk nets get double width and spacing, on Metal4 and Metal5 by the clock layer range
create_ndr -name clock_trunk -width [list Metal4:Metal5 $trunk_width] -spacing [list Metal4:Metal5 $trunk_spacing_rule]
foreach net [concat $trunk_nets $tap_nets] { assign_ndr -ndr clock_trunk -net [$net getName] }
detailed_placement
foreach net $trunk_nets {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { [$iterm getInst] setPlacementStatus FIRM } }
}

# gated clocks under each root
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output ne "NULL"} { lappend gated_nets [$output getName] }
}

# leaf trees below the taps and gates, and the ordinary trees of clk_tdc and pclk
set leaf_nets [concat [lmap net $tap_nets { $net getName }] $gated_nets [lmap port {clk_tdc pclk} { [[$block findBTerm $port] getNet] getName }]]
clock_tree_synthesis -clk_nets [join $leaf_nets " "] -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none
set_propagated_clock [all_clocks]

# the builder leaves up to 16 loads on a branch's first buffer, twice the kit's fanout limit,
# so such loads are split by place into groups behind buffers of their own
proc clock_loads {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}
set split 0
set pending [lmap port {clk_core clk_tdc pclk} { [$block findBTerm $port] getNet }]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads [clock_loads $net]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set output [expr {[is_buffer [$inst getMaster]] ? [$inst findITerm X] : [$inst findITerm GCLK]}]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
  }
  if {[llength $loads] <= $clock_fanout || [lsearch -exact $trunk_nets $net] >= 0} continue
  set loads [lsort -real -index 1 [lmap iterm $loads { list $iterm [lindex [center [$iterm getInst]] 0] [lindex [center [$iterm getInst]] 1] }]]
  set groups [expr {int(ceil([llength $loads] / double($clock_fanout)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
    foreach load $group { [lindex $load 0] disconnect }
    set output [new_buffer $clock_split_buffer clock_split_[incr split] $x $y $net]
    foreach load $group { [lindex $load 0] connect $output }
  }
}
puts "$split buffers split clock nets above $clock_fanout loads"
estimate_parasitics -placement

# common arrival of the clk_core registers, late at the slow corner and early at the fast one
proc common_arrival {} {
  set late {}
  set early {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set arrival [clock_arrival $pin max]
    if {$arrival eq ""} continue
    lappend late $arrival
    lappend early [clock_arrival $pin min]
  }
  return [list [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
}
lassign [common_arrival] common_late common_early late_min late_max
puts [format "clk_core common arrival %.3f ns late, %.3f early, registers %.3f to %.3f late" $common_late $common_early $late_min $late_max]

# every ungated point of the clk_core tree, with its late arrival and place
proc tree_points {root_net} {
  set points {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_buffer [[$iterm getInst] getMaster]]} continue
      set inst [$iterm getInst]
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} continue
      lappend pending $output
      lappend points [list $output [clock_arrival [get_pins [$inst getName]/X] max] {*}[center $inst]]
    }
  }
  return $points
}
set points [tree_points $root_net]

# a pin hangs on a point of the tree behind a number of its own buffers, which go in a line towards it
proc hang {iterm point length prefix pin_x pin_y} {
  global block
  foreach buffer [$block getInsts] {
    if {[string match ${prefix}_* [$buffer getName]]} {
      set net [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
  $iterm disconnect
  lassign $point net arrival x y
  for {set step 1} {$step <= $length} {incr step} {
    set net [new_buffer $::offset_buffer ${prefix}_$step [expr {$x + ($pin_x - $x) * $step / $length}] [expr {$y + ($pin_y - $y) * $step / $length}] $net]
  }
  $iterm connect $net
}

proc best_point {wanted pin_x pin_y {shortest 1}} {
  global points buffer_delay
  set best ""
  foreach point $points {
    lassign $point net arrival x y
    if {[llength [clock_loads $net]] >= $::clock_fanout} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    for {set length $shortest} {$length <= 6} {incr length} {
      if {$length == 0 && $distance > 100} continue
      set cost [expr {abs($arrival + $length * $buffer_delay - $wanted) + 0.0002 * $distance}]
      if {$best eq "" || $cost < [lindex $best 1]} { set best [list $point $cost $length] }
    }
  }
  return [list [lindex $best 0] [lindex $best 2]]
}

proc pin_place {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# register clock pins below a net, through buffers
proc registers_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer [$inst getMaster]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [clock_arrival $pin max]}] }
  return [expr {$total / max(1, [llength $pins])}]
}

# a gated branch runs deeper than the free ones, so its clock gate moves up the tree by the difference
set buffer_delay 0.15
set gates {}
set gated {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {[lsearch -exact [lmap point $points { lindex $point 0 }] $clock_net] < 0} continue
  set below [registers_below [[$inst findITerm GCLK] getNet]]
  dict set gates [$inst getName] [list $inst $below]
  foreach pin $below { dict set gated [get_full_name $pin] 1 }
}
set free {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  if {![dict exists $gated [get_full_name $pin]]} { lappend free $pin }
}
set free_arrival [mean_arrival $free]
puts [format "clk_core free registers %.3f ns late, %d gates" $free_arrival [dict size $gates]]
# one round only: a correction on one gate moves the points that the others hang on
set gate_hanging {}
for {set round 0} {$round <= 1} {incr round} {
  dict for {name entry} $gates {
    lassign $entry inst below
    set shift [expr {[mean_arrival $below] - $free_arrival}]
    set prefix clk_core_gate_[string map {. _ \\ {} [ {} ] {}} $name]
    lassign [pin_place [$inst findITerm CLK]] pin_x pin_y
    if {$round == 0} {
      if {$shift < 0.05} continue
      set wanted [expr {[clock_arrival [get_pins $name/CLK] max] - $shift}]
      lassign [best_point $wanted $pin_x $pin_y 0] point length
    } else {
      if {![dict exists $gate_hanging $name]} continue
      puts [format "round %d: %s branch %.3f ns from the free registers" $round $name $shift]
      continue
    }
    dict set gate_hanging $name [list $point $length]
    hang [$inst findITerm CLK] $point $length $prefix $pin_x $pin_y
  }
  estimate_parasitics -placement
}
lassign [common_arrival] common_late common_early late_min late_max
puts [format "clk_core common arrival %.3f ns late, %.3f early, registers %.3f to %.3f late" $common_late $common_early $late_min $late_max]
set points [tree_points $root_net]

# each macro hangs on the point of the tree, and behind the number of its own buffers, that brings it to
# its offset; a second round keeps the point and corrects the number of buffers where the first missed by more
# than half a buffer
set late_derate 1.05
# the offset is cell delay, about 1.7 times as long at the slow corner as at the fast one, and 1.2 times
# the target at the slow corner keeps both corners inside the tolerance
set slow_target [expr {[dict get $skew_schedule macros] * 1.2}]
set hanging {}
foreach inst $early_macros {
  lassign [pin_place [$inst findITerm A_CLK]] pin_x pin_y
  set pin_y [expr {$pin_y + ($pin_y > $channel_y ? -20 : 20)}]
  lassign [best_point [expr {$common_late - $slow_target * $late_derate}] $pin_x $pin_y] point length
  set prefix clk_core_offset_[string map {. _ \\ {} [ {} ] {}} [$inst getName]]
  dict set hanging [$inst getName] [list $point $length $prefix $pin_x $pin_y]
  hang [$inst findITerm A_CLK] $point $length $prefix $pin_x $pin_y
}
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set changed 0
  foreach inst $early_macros {
    set offset [expr {($common_late - [clock_arrival [get_pins [$inst getName]/A_CLK] max]) / $late_derate}]
    puts [format "round %d: %s %.3f ns early at the slow corner" $round [$inst getName] $offset]
    lassign [dict get $hanging [$inst getName]] point length prefix pin_x pin_y
    set more [expr {round(($offset - $slow_target) * $late_derate / $buffer_delay)}]
    if {$round < 2 && abs($offset - $slow_target) > $buffer_delay / 2 && $more != 0 && $length + $more >= 1} {
      dict set hanging [$inst getName] [list $point [expr {$length + $more}] $prefix $pin_x $pin_y]
      hang [$inst findITerm A_CLK] $point [expr {$length + $more}] $prefix $pin_x $pin_y
      incr changed
    }
  }
  if {!$changed} break
}

# delay cells: one at every address and data pin of the clk_core macros, a larger one at every driven weight-table input
proc delay_before {iterm cell name} {
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set y [expr {$y + ($y > $::channel_y ? -20 : 20)}]
  $iterm disconnect
  set output [new_buffer $cell $name $x $y $net]
  $output setSigType SIGNAL
  $iterm connect $output
}
set delay_cells 0
foreach {insts cell patterns} [list $early_macros $macro_input_delay {A_ADDR* A_DIN*} [list [dict get $macros weights]] $table_input_delay {A_*}] {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $pin eq "A_CLK"} continue
      if {![llength [lmap pattern $patterns { expr {[string match $pattern $pin] ? 1 : [continue]} }]]} continue
      set driver [lmap other [[$iterm getNet] getITerms] { expr {[$other isOutputSignal] ? [[[$other getInst] getMaster] getName] : [continue]} }]
      if {[string match *tie* $driver]} continue
      delay_before $iterm $cell hold_macro_[incr delay_cells]
    }
  }
}
puts "$delay_cells delay cells at macro inputs"
detailed_placement

# timing against the built tree, at both corners
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design -slew_margin $repair_slew_margin
# the 32-bit event counters are ripple incrementers that abc sizes without wire; at 7.5 ns they ended
# routing 0.013 ns below this estimate, so setup is repaired with that much and more in hand
set setup_margin 0.15
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
# setup repair can merge buffers back into nets above the fanout limit
repair_design -slew_margin $repair_slew_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

save_stage 6_cts
