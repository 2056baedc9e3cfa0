source flow/settings.tcl
source flow/lib.tcl

# one corner a session: with both loaded, the fast view would take the slow clock to output
set corner $::env(CORNER)
load_stage final $corner
set views $build/views
file mkdir $views

# write_timing_model counts the clock port's driving cell into every arc, so the model is timed without port drivers
set file [open constraints/func.sdc]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*\n} $text {} text
set model_sdc $build/views_model_${grade}_func_$corner.sdc
set file [open $model_sdc w]
puts -nonewline $file $text
close $file

# parasitics first, so that each mean-arrival reference is resolved on them as sign-off does, and again after the loads
set_parasitics
extract_corner $corner $views/rics_$corner.spef
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $views/rics_$corner.spef

# the model is of functional mode, which the library says for the integrator
set liberty $views/${grade}_$corner.lib
write_timing_model -library_name ${grade}_$corner -cell_name rics $liberty
set file [open $liberty]
set text [read $file]
close $file
set note "functional mode of speed grade $grade, clk_core at $::env(CORE_PERIOD) ns (constraints/func.sdc without port drivers), extracted parasitics, corner $corner"
if {![regsub {comment\s*: "";} $text "comment : \"$note\";" text]} { error "no comment attribute in $liberty" }
set file [open $liberty w]
puts -nonewline $file $text
close $file
