source flow/settings.tcl
source flow/lib.tcl

# slack of the paths that ECO 1 made: into and out of its new flip-flops, into the rewired registers, and from
# the detector bit of the photon port, in both modes at one corner of one grade
set corner $::env(CORNER)
load_stage final $corner
set ::clock_tree_built 1
set_parasitics
source $build/changes.tcl
set reports $build/reports/$grade
file mkdir $reports
set spef $reports/new_paths_$corner.spef
extract_corner $corner $spef

proc cell_pin {name pin} {
  foreach found [get_pins -of_objects [get_cells $name]] {
    if {[get_property $found lib_pin_name] eq $pin} { return $found }
  }
  error "no pin $name/$pin"
}

# the worst path of a search, read at once, since the next search frees its paths
proc worst {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 100 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack [get_full_name [get_property $path startpoint]]] }
  }
  if {$worst eq ""} { return "none" }
  return [format "%.3f %s" {*}$worst]
}

set output [open $reports/new_paths_$corner.txt w]
puts $output [format "%-6s %-56s %-30s %-30s" mode path setup hold]
foreach mode {func shift} {
  read_sdc constraints/$mode.sdc
  read_spef $spef
  set rows {}
  foreach entry $eco_cells {
    lassign $entry name master
    if {![string match *DFF* $name]} continue
    set d [cell_pin $name D]
    lappend rows [list "to $name/D" [worst -to $d -path_delay max] [worst -to $d -path_delay min]]
    set clock_pin [cell_pin $name CLK]
    lappend rows [list "from $name" [worst -from $clock_pin -path_delay max] [worst -from $clock_pin -path_delay min]]
  }
  foreach entry $eco_rewired {
    lassign $entry name pin
    set end [cell_pin $name $pin]
    lappend rows [list "to $name/$pin" [worst -to $end -path_delay max] [worst -to $end -path_delay min]]
  }
  lappend rows [list "from ph_data\[8\]" [worst -from [get_ports {ph_data[8]}] -path_delay max] [worst -from [get_ports {ph_data[8]}] -path_delay min]]
  foreach row $rows {
    lassign $row label setup hold
    puts $output [format "%-6s %-56s %-30s %-30s" $mode [string map {\\ ""} $label] $setup $hold]
  }
}
close $output
file delete $spef
