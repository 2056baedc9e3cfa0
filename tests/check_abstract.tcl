source flow/settings.tcl

set lef $::env(LEF)
read_lef $tech_lef
read_lef $lef
set master [[ord::get_db] findMaster rics]
if {$master eq "NULL"} { error "no macro rics in $lef" }
set width [$master getWidth]
set height [$master getHeight]

# signals on Metal1 to Metal5 and the grid on Metal5 and TopMetal1; TopMetal2 is the chip's
set block_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set failures {}

proc edge_of {box width height} {
  if {[$box xMin] == 0} { return west }
  if {[$box xMax] == $width} { return east }
  if {[$box yMin] == 0} { return south }
  if {[$box yMax] == $height} { return north }
  return inside
}

# supply pins
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  lappend supplies [$mterm getName]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      if {[[$box getTechLayer] getName] ne "TopMetal1"} { lappend failures "[$mterm getName] has a shape on [[$box getTechLayer] getName]" }
    }
  }
  if {!$shapes} { lappend failures "[$mterm getName] has no shape" }
}
if {[lsort $supplies] ne {VDD VSS}} { lappend failures "supply pins are {$supplies}, not VDD and VSS" }

# signal pins by edge and layer
set signals 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  incr signals
  set name [$mterm getName]
  set expected ""
  foreach {edge patterns} [list north $pins_north south $pins_south west $pins_west] {
    foreach pattern $patterns { if {$expected eq "" && [string match $pattern $name]} { set expected $edge } }
  }
  set layer [expr {$expected eq "west" ? $pin_layer_horizontal : $pin_layer_vertical}]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set edge [edge_of $box $width $height]
      set found [[$box getTechLayer] getName]
      if {$edge ne $expected || $found ne $layer} { lappend failures "$name on the $edge edge on $found, expected the $expected edge on $layer" }
    }
  }
}
if {!$signals} { lappend failures "no signal pins" }

# obstructions on exactly the block's layers
set obstructed {}
foreach box [$master getObstructions] { lappend obstructed [[$box getTechLayer] getName] }
set obstructed [lsort -unique $obstructed]
if {$obstructed ne [lsort $block_layers]} { lappend failures "obstructions on {$obstructed}, expected {$block_layers}" }

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "abstract passes: $signals signal pins, supplies on TopMetal1, obstructions on $block_layers, nothing on TopMetal2"
