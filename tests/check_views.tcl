source flow/settings.tcl

set views $::env(VIEWS)
set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORTS)
set grade $::env(GRADE)

# hand-off views only, with the kit's Liberty of the corner; a warning while reading them fails
proc captured {body} {
  sta::redirect_string_begin
  set code [catch { uplevel 1 $body } message]
  set output [sta::redirect_string_end]
  if {$code} { error $message }
  return $output
}
set loading [captured {
  lassign [dict get $timing_corners $corner] cell_corner sram_corner
  read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
  foreach master $macro_masters { read_liberty $sram_views/lib/${master}_$sram_corner.lib }
  read_verilog $views/rics.v
  link_design rics
  read_sdc $views/${grade}_${mode}_$corner.sdc
  read_spef $views/rics_$corner.spef
}]
set failures 0
foreach line [regexp -all -inline -line {^(?:Warning|Error).*$} $loading] {
  puts "FAIL $mode $corner: $line"
  incr failures
}

# every driver with a load must have parasitics; unused inputs and open outputs have none
proc has_load {name} {
  set net [expr {[llength [get_ports -quiet $name]] ? [get_nets -quiet $name] : [[get_pins $name] net]}]
  if {$net in {"" NULL}} { return 0 }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs] > 0}]
}
set annotation [captured { report_parasitic_annotation -report_unannotated }]
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
  if {[has_load $name]} {
    puts "FAIL $mode $corner: $name drives a net without parasitics"
    incr failures
  }
}

proc worst_slack_to {clock delay} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1] {
    lappend slacks [get_property $path slack]
  }
  if {![llength $slacks]} { return none }
  return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

# worst setup and hold slack per clock against the flow's report on the same database
set file [open $reports/final_${mode}_$corner.txt]
gets $file
set flow {}
while {[gets $file line] > 0} {
  lassign $line clock setup tns hold
  dict set flow $clock [list $setup $hold]
}
close $file
set clocks [lsort [lmap clock [get_clocks *] { get_name $clock }]]
if {[lsort [dict keys $flow]] ne $clocks} {
  puts "FAIL $mode $corner: clocks $clocks in the views, [dict keys $flow] in the report"
  incr failures
}
puts [format "%-6s %-16s %-9s %-6s %9s %9s" mode corner clock check views flow]
dict for {clock slacks} $flow {
  foreach delay {max min} check {setup hold} flow_slack $slacks {
    set view_slack [worst_slack_to $clock $delay]
    set state ""
    if {[string is double -strict $view_slack] != [string is double -strict $flow_slack]
        || ([string is double -strict $view_slack] && abs(round(1000 * $view_slack) - round(1000 * $flow_slack)) > 5)} {
      set state FAIL
      incr failures
    }
    puts [format "%-6s %-16s %-9s %-6s %9s %9s %s" $mode $corner $clock $check $view_slack $flow_slack $state]
  }
}

# the timing model of the corner reads and has the netlist's ports, besides its buses and supplies
if {$mode eq "func"} {
  foreach line [regexp -all -inline -line {^(?:Warning|Error).*$} [captured { read_liberty $views/${grade}_$corner.lib }]] {
    puts "FAIL ${grade}_$corner.lib: $line"
    incr failures
  }
  set model_pins [lmap pin [get_lib_pins ${grade}_$corner/rics/*] { get_name $pin }]
  set ports [lmap port [get_ports *] { get_name $port }]
  set missing [lmap port $ports { if {$port in $model_pins} continue; set port }]
  set extra [lmap pin $model_pins { if {$pin in $ports || $pin in {VDD VSS} || [lsearch -glob $ports "$pin\\\[*"] >= 0} continue; set pin }]
  if {[llength $missing] || [llength $extra]} {
    puts "FAIL ${grade}_$corner.lib: ports missing {$missing}, pins extra {$extra}"
    incr failures
  }
}

if {$failures} { exit 1 }
puts "views match the flow: $grade $mode $corner"
