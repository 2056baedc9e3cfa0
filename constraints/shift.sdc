# shift clocks, 25 MHz from the tester on every clock port
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_tdc -period 40.0 [get_ports clk_tdc]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# every register loads its scan input and every clock gate is open during shift
set_case_analysis 1 [get_ports scan_en]
# reset synchronizers are bypassed during shift, so the reset ports reach the registers directly
set_case_analysis 1 [get_ports scan_mode]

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

set core [at_mean_arrival clk_core]
set tdc [at_mean_arrival clk_tdc]
set bus [at_mean_arrival pclk]

# scan ports, each chain against its own clock: chains 0 to 5 on clk_core, 6 on clk_tdc, 7 on pclk
set_input_delay {*}$core -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$tdc -max 10.0 [get_ports {scan_in[6]}]
set_input_delay {*}$tdc -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$tdc -max 10.0 [get_ports {scan_out[6]}]
set_output_delay {*}$tdc -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$bus -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$bus -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[7]}]

# photon port
set_input_delay {*}$tdc -max 5.0 [get_ports {ph_data[*] ph_valid}]
set_input_delay {*}$tdc -min 0.0 [get_ports {ph_data[*] ph_valid}]
set_output_delay {*}$tdc -max 5.0 [get_ports ph_ready]
set_output_delay {*}$tdc -min 0.0 [get_ports ph_ready]

# result stream
set_input_delay {*}$core -max 3.3 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set_output_delay {*}$core -max 3.3 [get_ports {res_data[*] res_tag[*] res_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {res_data[*] res_tag[*] res_valid}]

# apb
set_input_delay {*}$bus -max 10.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$bus -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$bus -max 10.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$bus -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# resets, each from its own domain
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
set_input_delay {*}$tdc 0.0 [get_ports rst_tdc_n]
set_input_delay {*}$bus 0.0 [get_ports presetn]
# the tester holds rst_core_n released during shift, and the path through the bypass is bounded to one shift period
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_core_n]
# no hold relation for rst_core_n, which is asynchronous to every clock
set_false_path -hold -from [get_ports rst_core_n]
# the tester holds rst_tdc_n released during shift, and the path through the bypass is bounded to one shift period
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_tdc_n]
# no hold relation for rst_tdc_n, which is asynchronous to every clock
set_false_path -hold -from [get_ports rst_tdc_n]
# the tester holds presetn released during shift, and the path through the bypass is bounded to one shift period
set_max_delay 40.0 -ignore_clock_latency -from [get_ports presetn]
# no hold relation for presetn, which is asynchronous to every clock
set_false_path -hold -from [get_ports presetn]

# crossings
# every chain stays within one clock, scan_en selects the scan input of every flip-flop and scan_mode bypasses the
# reset synchronizers, so a path between two clocks ends at a functional input that shift does not use; such paths
# keep the 40 ns setup bound
# no hold relation from clk_tdc to clk_core during shift, which loads no functional input
set_false_path -hold -from [get_clocks clk_tdc] -to [get_clocks clk_core]
# no hold relation from clk_core to clk_tdc during shift, which loads no functional input
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tdc]
# no hold relation from pclk to clk_core during shift, which loads no functional input
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# no hold relation from clk_core to pclk during shift, which loads no functional input
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
# no hold relation from pclk to clk_tdc during shift, which loads no functional input
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_tdc]
# no hold relation from clk_tdc to pclk during shift, which loads no functional input
set_false_path -hold -from [get_clocks clk_tdc] -to [get_clocks pclk]
