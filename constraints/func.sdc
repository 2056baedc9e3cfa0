# clk_core from the chip clock generator, at the period of the speed grade: 8.333 ns (120 MHz) or 7.5 ns (133 MHz)
if {![info exists ::env(CORE_PERIOD)]} {
  error "CORE_PERIOD is not set: the clk_core period of the speed grade"
}
set core_period $::env(CORE_PERIOD)
create_clock -name clk_core -period $core_period [get_ports clk_core]
# setup uncertainty is 3% of the period, rounded up to the picosecond
set_clock_uncertainty -setup [expr {ceil(30.0 * $core_period) / 1000.0}] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_tdc, 80 MHz laser sync forwarded by the TDC
create_clock -name clk_tdc -period 12.5 [get_ports clk_tdc]
set_clock_uncertainty -setup 0.375 [get_clocks clk_tdc]
set_clock_uncertainty -hold 0.05 [get_clocks clk_tdc]

# pclk, 50 MHz from the control bus
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift is off in functional mode, so every register loads its D input
set_case_analysis 0 [get_ports scan_en]
# reset synchronizers stay in the path in functional mode
set_case_analysis 0 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# photon port
set tdc [at_mean_arrival clk_tdc]
set_input_delay {*}$tdc -max 5.0 [get_ports {ph_data[*] ph_valid}]
set_input_delay {*}$tdc -min 0.0 [get_ports {ph_data[*] ph_valid}]
set_output_delay {*}$tdc -max 5.0 [get_ports ph_ready]
set_output_delay {*}$tdc -min 0.0 [get_ports ph_ready]

# result stream
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 3.3 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set_output_delay {*}$core -max 3.3 [get_ports {res_data[*] res_tag[*] res_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {res_data[*] res_tag[*] res_valid}]

# apb
set bus [at_mean_arrival pclk]
set_input_delay {*}$bus -max 10.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$bus -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$bus -max 10.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$bus -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# scan ports
# scan data is not selected while scan_en is low, so the input is held still in functional mode
set_case_analysis 0 [get_ports {scan_in[*]}]
# scan outputs follow the last flip-flop of their chain, so each is budgeted against the clock of its chain
set_output_delay {*}$core -max 3.3 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$tdc -max 3.3 [get_ports {scan_out[6]}]
set_output_delay {*}$tdc -min 0.0 [get_ports {scan_out[6]}]
set_output_delay {*}$bus -max 3.3 [get_ports {scan_out[7]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[7]}]

# resets, each from its own domain
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
set_input_delay {*}$tdc 0.0 [get_ports rst_tdc_n]
set_input_delay {*}$bus 0.0 [get_ports presetn]
# rst_core_n is asserted asynchronously and released through its synchronizer, bounded here to one clk_core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# no hold relation for rst_core_n, which is asynchronous to every clock
set_false_path -hold -from [get_ports rst_core_n]
# rst_tdc_n is asserted asynchronously and released through its synchronizer, bounded here to one clk_tdc period
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_tdc_n]
# no hold relation for rst_tdc_n, which is asynchronous to every clock
set_false_path -hold -from [get_ports rst_tdc_n]
# presetn is asserted asynchronously and released through its synchronizer, bounded here to one pclk period
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
# no hold relation for presetn, which is asynchronous to every clock
set_false_path -hold -from [get_ports presetn]

# crossings
# clk_tdc to clk_core is asynchronous and passes only synchronizers and the pixel FIFO, bounded here to the shorter period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_tdc] -to [get_clocks clk_core]
# no hold relation between the asynchronous clk_tdc and clk_core
set_false_path -hold -from [get_clocks clk_tdc] -to [get_clocks clk_core]
# clk_core to clk_tdc is asynchronous and passes only synchronizers and the pixel FIFO, bounded here to the shorter period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tdc]
# no hold relation between the asynchronous clk_core and clk_tdc
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tdc]
# pclk to clk_core is asynchronous and passes only handshake synchronizers and held data, bounded here to the shorter period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# no hold relation between the asynchronous pclk and clk_core
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# clk_core to pclk is asynchronous and passes only handshake synchronizers and held data, bounded here to the shorter period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# no hold relation between the asynchronous clk_core and pclk
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
# pclk to clk_tdc is asynchronous and passes only handshake synchronizers and held data, bounded here to the shorter period
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_tdc]
# no hold relation between the asynchronous pclk and clk_tdc
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_tdc]
# clk_tdc to pclk is asynchronous and passes only handshake synchronizers and held data, bounded here to the shorter period
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_tdc] -to [get_clocks pclk]
# no hold relation between the asynchronous clk_tdc and pclk
set_false_path -hold -from [get_clocks clk_tdc] -to [get_clocks pclk]
