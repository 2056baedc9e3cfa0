source flow/settings.tcl
source flow/lib.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
load_stage final $corner
set ::clock_tree_built 1
set_parasitics
set reports $build/reports/$grade
file mkdir $reports
set spef $reports/loop_slack_$corner.spef
extract_corner $corner $spef
read_sdc constraints/$mode.sdc
read_spef $spef
file delete $spef

proc worst_path {delay from to} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} { return [list none - -] }
  return [list [format %.3f [get_property $worst slack]] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

set registers [all_registers -clock clk_core -edge_triggered]
set data_pins [all_registers -clock clk_core -edge_triggered -data_pins]

# ports count as outside every group
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

set rows [list [join {group registers side setup setup_from setup_to hold hold_from hold_to} \t]]
dict for {group pattern} $loop_groups {
  set members {}
  set others {}
  foreach register $registers {
    if {[regexp $pattern [get_full_name $register]]} {
      lappend members $register
    } else {
      lappend others $register
    }
  }
  if {![llength $members]} {
    error "loop group $group: no clk_core register matches {$pattern}"
  }

  # scan data pins are left out in func mode, where scan_en keeps them unselected. Shift mode times them.
  set member_ends {}
  set other_ends $outputs
  foreach pin $data_pins {
    if {$mode eq "func" && [get_property $pin lib_pin_name] eq "SCD"} continue
    if {[regexp $pattern [get_full_name [$pin instance]]]} {
      lappend member_ends $pin
    } else {
      lappend other_ends $pin
    }
  }

  set sides [list \
    into [concat $others $inputs] $member_ends \
    out_of $members $other_ends \
    inside $members $member_ends]
  foreach {side from to} $sides {
    set row [list $group [llength $members] $side]
    lappend row {*}[worst_path max $from $to] {*}[worst_path min $from $to]
    lappend rows [join $row \t]
  }
}

set output [open $reports/loop_slack_$corner.tsv w]
puts $output [join $rows \n]
close $output
