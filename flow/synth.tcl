yosys -import

source flow/settings.tcl

set top $::env(RTL_TOP)
set files $::env(RTL_FILES)
set includes {}
foreach folder $::env(RTL_INCLUDES) { lappend includes -I $folder }

foreach lib [list $cell_lib {*}$macro_libs] { read_liberty -lib $lib }
read_slang --threads $threads --top $top {*}$includes {*}$files
hierarchy -check -top $top

# assertions are for simulation only
chformal -remove
delete t:\$check t:\$print

synth -top $top -flatten

# flip-flops named after the registers they hold
splitnets
renames -wire t:*DFF*
opt_clean -purge

set dont_use {}
foreach cell $synth_dont_use { lappend dont_use -dont_use $cell }
setundef -zero
set delay_ps [expr {int($synth_delay_target * 1000)}]
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 0.006"
close $file
set abc_script "+strash;dch;map -D $delay_ps -B 0.9;topo;stime -c;upsize -D $delay_ps -c;dnsize -D $delay_ps -c"

# logic is mapped while the flip-flops still have their enables, so that abc cannot fold a late enable into the
# carry chain of an incrementer; the enable multiplexers that flip-flop mapping adds are mapped after it
abc -liberty $cell_lib {*}$dont_use -D $delay_ps -constr $constraints -script $abc_script
dfflibmap -liberty $cell_lib {*}$dont_use
opt
abc -liberty $cell_lib {*}$dont_use -D $delay_ps -constr $constraints -script $abc_script

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
check -assert

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# cell counts
set liberty {}
foreach lib [list $cell_lib {*}$macro_libs] { lappend liberty -liberty $lib }
tee -q -o $build/synth_cells.txt stat {*}$liberty
set all 0
set logic 0
set report [open $build/synth_cells.txt]
foreach line [split [read $report] \n] {
  if {![regexp {^\s+(\d+)\s+\S+\s+(sg13g2_\w+|RM_\w+)\s*$} $line -> count cell]} continue
  incr all $count
  if {![regexp {^sg13g2_(buf|tiehi|tielo)} $cell]} { incr logic $count }
}
close $report
set stats [open $build/synth_stats.txt w]
puts $stats "logic_cells $logic"
puts $stats "all_cells $all"
puts $stats ""
close $stats
exec cat $build/synth_cells.txt >> $build/synth_stats.txt
