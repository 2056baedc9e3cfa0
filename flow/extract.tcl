source flow/settings.tcl
source flow/lib.tcl

# parasitics of a routed stage at each corner, in a session of their own, since extraction changes the
# wires in memory and the router then stops on them
set stage $::env(STAGE)
load_stage $stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
set raw $build/${stage}.spef
write_spef $raw
set file [open $raw]
set text [read $file]
close $file
dict for {corner spread} $extraction_spread {
  set file [open $build/${stage}_$corner.spef w]
  puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $spread PF"] $text]
  close $file
}
file delete $raw
