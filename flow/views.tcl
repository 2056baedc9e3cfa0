source flow/settings.tcl
source flow/lib.tcl

# one corner a session: with both loaded, the fast view would take the slow clock to output
set corner $::env(CORNER)
load_stage final $corner
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_parasitics

set views $build/views
file mkdir $views
extract_corner $corner $views/rics_$corner.spef
write_timing_model -library_name rics_$corner -cell_name rics $views/rics_$corner.lib
