source flow/settings.tcl
source flow/lib.tcl

load_stage final
set views $build/views
file mkdir $views
write_abstract_lef -bloat_occupied_layers $views/rics.lef
write_verilog $views/rics.v
file copy -force $build/final.gds $views/rics.gds
