source flow/settings.tcl
source flow/lib.tcl

# two faulty copies of the placed database, each of which the floorplan check must fail: one spare cell moved
# by two sites, and one spare tie net given an eighth load
read_views
read_db $build/4_place.odb
set block [ord::get_db_block]

# a fixed cell moves only once it is released
set inst [$block findInst spare_g10_nand0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 2 * [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
$inst setPlacementStatus FIRM
write_db $build/spare_moved.odb
$inst setPlacementStatus PLACED
$inst setLocation $x $y
$inst setPlacementStatus FIRM

# dont_touch cells and nets take no new connection until released
set heavy [$block findNet spare_g10_low0]
set light [$block findNet spare_g10_low1]
set moved 0
foreach iterm [$light getITerms] {
  if {![$iterm isInputSignal] || [llength [$heavy getITerms]] - 1 > $spare_tie_loads} continue
  set load [$iterm getInst]
  foreach object [list $load $heavy $light] { $object setDoNotTouch 0 }
  $iterm disconnect
  $iterm connect $heavy
  foreach object [list $load $heavy $light] { $object setDoNotTouch 1 }
  incr moved
}
puts "spare_g10_low0: [expr {[llength [$heavy getITerms]] - 1}] loads, $moved taken from spare_g10_low1"
write_db $build/spare_tie8.odb
