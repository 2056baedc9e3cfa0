source flow/settings.tcl
source flow/lib.tcl

# slack of the paths through each net that a metal-only ECO edited, in both modes at one corner of one grade
set corner $::env(CORNER)
load_stage final $corner
set ::clock_tree_built 1
set_parasitics
set reports $build/reports/$grade
file mkdir $reports
set spef $reports/new_paths_$corner.spef
extract_corner $corner $spef

set edited {}
set file [open $build/reports/metal_eco_rerouted.txt]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "edited"} { lappend edited [string map {\\ ""} [lindex $line 1]] }
}
close $file
if {![llength $edited]} { error "no edited net in $build/reports/metal_eco_rerouted.txt" }

# the worst path of a search, read at once, since the next search frees its paths
proc worst {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst eq ""} { return "none" }
  return [format "%.3f %s -> %s" {*}$worst]
}

set output [open $reports/new_paths_$corner.txt w]
puts $output "mode net | setup: slack start -> end | hold: slack start -> end"
foreach mode {func shift} {
  read_sdc constraints/$mode.sdc
  read_spef $spef
  foreach name $edited {
    set net [get_nets -quiet $name]
    if {![llength $net]} { error "net $name is not in the timing graph" }
    puts $output "$mode $name | [worst -through $net -path_delay max] | [worst -through $net -path_delay min]"
  }
}
close $output
file delete $spef
