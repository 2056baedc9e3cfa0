source flow/settings.tcl
source flow/lib.tcl

set_thread_count $threads
read_views
read_verilog $build/1_synth.v
link_design $::env(RTL_TOP)
read_sdc constraints/func.sdc

# scan flops go in before the power grid, since scan_replace crashes once the grid exists
scan_replace

# outline as frozen with the RTL: core width from the north macro row, height from 52% utilization of the
# release 1.1 netlist; the utilization of this netlist is reported against the 52% target
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set macros [find_macros]
set macro_height [tcl::mathfunc::max {*}[lmap inst [dict values $macros] { microns [[$inst getMaster] getHeight] }]]
set least_height [expr {2 * ($macro_height + $halo_pin_edge) + 100}]
if {$core_height < $least_height} { error "core height $core_height um is below the macro rows' $least_height um" }
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macro rows, flush with the core's long edges
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
foreach {row start edge orient} [list $north_row $pin_window_north top $north_orient $south_row $pin_window_south bottom $south_orient] {
  set x [expr {$core_left + $start}]
  foreach role $row {
    set inst [dict get $macros $role]
    set x [expr {ceil($x / 0.48) * 0.48}]
    set y [expr {$edge eq "top" ? $core_top - [microns [[$inst getMaster] getHeight]] : $core_bottom}]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [microns [[$inst getMaster] getWidth]] + $macro_channel}]
  }
}

# no rows under the macros, beside them or in front of their pin edges
cut_rows -halo_width_x $halo_side -halo_width_y $halo_pin_edge

# pins at the orders of release 1.1, which the TDC and host-link owners keep
source flow/pins.tcl
set die [$block getDieArea]
set size [list [format %.2f [microns [$die dx]]] [format %.2f [microns [$die dy]]]]
if {$size ne $die_size} { error "die $size um, pin orders for $die_size um" }
foreach {name layer x y width height} $frozen_pins {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
set unplaced [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ne "NONE" ? [continue] : [$bterm getName]} }]
if {[llength $unplaced]} { error "ports without a frozen pin: $unplaced" }

# spare pool, then the starting utilization with and without it, over the outline's core as frozen with the RTL
# (the 52% target's measure) and over the rows' core, which ends at the last whole row
source flow/spares.tcl
set core_area [expr {$core_width * $core_height}]
set row_core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used [expr {$cell_area + $macro_area}]
set lines [list \
  [format "cells %.0f um2, spare pool %.0f um2 (%d clusters, %d cells), macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $spare_area [dict size $spare_centres] [llength $spare_cells] $macro_area $core_width $core_height] \
  [format "starting utilization %.2f%% without the spare pool, %.2f%% with it, target %.0f%%" \
    [expr {100 * $used / $core_area}] [expr {100 * ($used + $spare_area) / $core_area}] [expr {100 * $utilization}]] \
  [format "over the rows' core of %.2f x %.2f um: %.2f%% without the spare pool, %.2f%% with it" \
    [microns [$core dx]] [microns [$core dy]] [expr {100 * $used / $row_core_area}] [expr {100 * ($used + $spare_area) / $row_core_area}]]]
set report [open $build/reports/2_floorplan_utilization.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

save_stage 2_floorplan
