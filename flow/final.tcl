source flow/settings.tcl
source flow/lib.tcl

load_stage 8_eco

# fill only: decap cells break M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
