source flow/settings.tcl
source flow/lib.tcl

load_stage 3_pdn
read_sdc constraints/func.sdc
set_parasitics
set_dont_use $resize_dont_use

# cells first, then the pins beside their loads, then cells again
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20 -min_distance 2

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

# one tie cell near each load
foreach tie [list $tie_high $tie_low] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $tie_separation $library/$cell/$port
}

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 4_place
