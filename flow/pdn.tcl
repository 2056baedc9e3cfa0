source flow/settings.tcl
source flow/lib.tcl

load_stage 2_floorplan

# supply nets, cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
# global_connect passes over dont_touch cells, so the spares are released for it
set block [ord::get_db_block]
set spares [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
foreach inst $spares { $inst setDoNotTouch 0 }
global_connect
foreach inst $spares { $inst setDoNotTouch 1 }
set_voltage_domain -name Core -power VDD -ground VSS

# core grid: Metal1 rails, horizontal Metal5 straps over the rows and vertical TopMetal1 straps,
# which are the block's supply pins
# pdngen makes no via between a rail and a Metal5 strap that runs along it, and it drops a rail's
# stack to TopMetal1 wherever a Metal5 strap of either net lies in its path (PDN-0178, PDN-0179).
# Each Metal5 strap therefore sits in the middle of a row, between two rails, and every rail keeps
# its stacks, which pass through no strap.
set core_bottom [microns [[$block getCoreArea] yMin]]
set rows [$block getRows]
set row_height [microns [[[lindex $rows 0] getSite] getHeight]]
set first_rail [tcl::mathfunc::min {*}[lmap row $rows { microns [[$row getBBox] yMin] }]]

# the clock trunk runs midway between two strap pairs, and the rail between the straps of a pair
# lies on the rail grid
set trunk_y [channel_centre]
set pair_centre [expr {$first_rail + round(($trunk_y - $strap_m5_pitch / 2 - $first_rail) / $row_height) * $row_height}]
set strap_offset [expr {fmod($pair_centre - $row_height / 2 - $core_bottom, $strap_m5_pitch)}]
puts [format "Metal5 straps: pair centres at %.2f um + k x %.1f um, trunk at %.2f um" $pair_centre $strap_m5_pitch $trunk_y]

define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_m5_width -spacing [expr {$row_height - $strap_m5_width}] \
  -pitch $strap_m5_pitch -offset $strap_offset -starts_with GROUND
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset [expr {$strap_tm1_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macro grid: horizontal Metal5 across the upright Metal4 supply pins, at the periphery supply and over the array
define_pdn_grid -name macros -macro -cells $macro_masters -grid_over_boundary -voltage_domains Core
add_pdn_stripe -grid macros -layer Metal5 -width $strap_m5_width -pitch $strap_m5_macro_pitch -offset 6.3
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
