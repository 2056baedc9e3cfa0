source flow/settings.tcl
source flow/lib.tcl

load_stage 3_pdn
read_sdc constraints/func.sdc
set_parasitics
set_dont_use $resize_dont_use

global_placement -density $place_density

# the register on each macro output, and each register that drives one macro input and nothing else, stands
# in front of its pin and is held there through the second placement, so that neither wire crosses the channel
set block [ord::get_db_block]
set pinned {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  lassign [center $macro] macro_x macro_y
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set others [lmap other [$net getITerms] { expr {[$other getInst] eq $macro ? [continue] : $other} }]
    if {[llength $others] != 1 || [llength [$net getBTerms]]} continue
    set other [lindex $others 0]
    set register [$other getInst]
    if {![regexp {^sg13g2_s?df} [[$register getMaster] getName]]} continue
    if {[$iterm isOutputSignal] ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distance [expr {[$iterm isOutputSignal] ? $macro_register_distance : $macro_register_distance + 10}]
    set y [expr {$y < $macro_y ? $y - $distance : $y + $distance}]
    set master [$register getMaster]
    $register setLocation [dbu [expr {$x - [microns [$master getWidth]] / 2}]] [dbu [expr {$y - [microns [$master getHeight]] / 2}]]
    $register setPlacementStatus FIRM
    lappend pinned $register
  }
}
puts "[llength $pinned] registers at macro pins"

global_placement -density $place_density -timing_driven -routability_driven
foreach register $pinned { $register setPlacementStatus PLACED }

# a buffer on every port; those under case analysis are not found by buffer_ports
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach name {scan_en scan_mode} {
  set net [[$block findBTerm $name] getNet]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# one tie cell near each load; the spare ties and their nets are dont_touch, so this leaves them with their cluster
foreach tie [list $tie_high $tie_low] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $tie_separation $library/$cell/$port
}

# then one tie cell serves up to tie_fanout loads of its kind that lie within tie_reach of the first of them;
# the spare ties keep their own loads
proc tie_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {$master in [list [lindex $::tie_high 0] [lindex $::tie_low 0]]} { dict lappend found $master $inst }
  }
  return $found
}
proc tie_area {} {
  set area 0.0
  dict for {master insts} [tie_cells] {
    foreach inst $insts { set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}] }
  }
  return $area
}
puts [format "tie cells before sharing: %d, %.0f um2" [llength [concat {*}[dict values [tie_cells]]]] [tie_area]]
set bin_size $tie_reach
set new_ties 0
dict for {master insts} [tie_cells] {
  set loads {}
  array unset bins
  foreach inst $insts {
    set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [$iterm getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set load [llength $loads]
      lappend loads [list $iterm $x $y $inst]
      lappend bins([expr {int($x / $bin_size)}],[expr {int($y / $bin_size)}]) $load
    }
  }
  set taken {}
  set used {}
  set kept 0
  set index 0
  foreach order [lsort -real -index 1 [lmap load $loads { list [incr index] [lindex $load 1] }]] {
    set seed [expr {[lindex $order 0] - 1}]
    if {[dict exists $taken $seed]} continue
    lassign [lindex $loads $seed] seed_iterm seed_x seed_y tie
    # a tie that already serves a group stays with it, and this group gets a new one
    if {[dict exists $used [$tie getName]]} {
      set tie [odb::dbInst_create $block [$tie getMaster] tie_shared_[incr new_ties]]
      [lindex [lmap iterm [$tie getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] connect [odb::dbNet_create $block tie_shared_net_$new_ties]
      $tie setPlacementStatus PLACED
    }
    dict set used [$tie getName] 1
    set near {}
    set column [expr {int($seed_x / $bin_size)}]
    set row [expr {int($seed_y / $bin_size)}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {![info exists bins([expr {$column + $dx}],[expr {$row + $dy}])]} continue
        foreach other $bins([expr {$column + $dx}],[expr {$row + $dy}]) {
          if {$other == $seed || [dict exists $taken $other]} continue
          lassign [lindex $loads $other] iterm x y
          set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
          if {$distance <= $tie_reach} { lappend near [list $other $distance] }
        }
      }
    }
    set group [list $seed {*}[lmap entry [lrange [lsort -real -index 1 $near] 0 [expr {$tie_fanout - 2}]] { lindex $entry 0 }]]
    set output [lindex [lmap iterm [$tie getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $group {
      lassign [lindex $loads $member] iterm x y
      dict set taken $member 1
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set width [microns [[$tie getMaster] getWidth]]
    set height [microns [[$tie getMaster] getHeight]]
    $tie setLocation [dbu [expr {$sum_x / [llength $group] - $width / 2}]] [dbu [expr {$sum_y / [llength $group] - $height / 2}]]
    incr kept
  }

  # ties left without a load go
  foreach inst $insts {
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts "$master: $kept tie cells for [llength $loads] loads"
}
puts [format "tie cells after sharing: %d, %.0f um2" [llength [concat {*}[dict values [tie_cells]]]] [tie_area]]

estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 4_place
