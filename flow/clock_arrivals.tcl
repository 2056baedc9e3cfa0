source flow/settings.tcl
source flow/lib.tcl

set corner $::env(CORNER)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
load_stage $stage $corner
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
  extract_corner $corner
} else {
  set_parasitics
  estimate_parasitics -placement
}

# every clock sink with its group, the midpoint of its early and late arrival in ns, and its loop group
set groups {clk_tdc tdc pclk apb}
set macros [find_macros]
set early_macros [lmap role $early_roles { [dict get $macros $role] getName }]
file mkdir $build/reports/$grade
set output [open $build/reports/$grade/clock_arrivals_$corner.tsv w]
foreach clock {clk_core clk_tdc pclk} {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set late [clock_arrival $pin max]
    if {$late eq ""} continue
    set early [clock_arrival $pin min]
    if {$clock ne "clk_core"} {
      set group [dict get $groups $clock]
    } elseif {[$inst getName] in $early_macros} {
      set group macros
    } else {
      set group [sink_group $inst]
    }
    set loop -
    dict for {name pattern} $loop_groups {
      if {[regexp $pattern [get_full_name [$pin instance]]]} { set loop $name }
    }
    puts $output [format "%s\t%s\t%s\t%.4f\t%s" $clock $group [get_full_name $pin] [expr {($early + $late) / 2}] $loop]
  }
}
close $output
