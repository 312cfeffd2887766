source /opt/signoff/sdc.tcl

# clocks
# both clocks come from the tester at 100 MHz during shift
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the same 20 ps of skew between the two clock pins as in functional mode
set_clock_uncertainty -setup 47 -from clk -to axi_clk
set_clock_uncertainty -setup 47 -from axi_clk -to clk
set_clock_uncertainty -hold 28 -from clk -to axi_clk
set_clock_uncertainty -hold 28 -from axi_clk -to clk

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they get twice the cells' derate. Their setup and hold
# requirements both grow by it, since an early derate below one would shrink the hold check.
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeregfile_32x46 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
set_timing_derate -early 1.10 -cell_check $macro_cells
set_timing_derate -late 1.10 -cell_check $macro_cells

# shift mode: the tester holds scan_en and scan_mode high, so every chain shifts and the port resets bypass
# their synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# tester ports
# the resets and time_tick are driven by the tester in step with its clocks during shift, so they are timed as
# ordinary inputs here
set axi_inputs [get_ports {s_axi_* axi_rst_n} -filter "direction == input"]
set axi_outputs [get_ports {s_axi_*} -filter "direction == output"]
set core_inputs [get_ports {host*_valid host*_vf* host*_bytes* credit_return rst_n time_tick scan_en scan_mode scan_in*}]
set core_outputs [get_ports {host*_ready grant_* scan_out*}]
set_input_delay {*}[at_mean_arrival clk] -max 2000 $core_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $core_inputs
set_output_delay {*}[at_mean_arrival clk] -max 2000 $core_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $core_outputs
set_input_delay {*}[at_mean_arrival axi_clk] -max 2000 $axi_inputs
set_input_delay {*}[at_mean_arrival axi_clk] -min 0 $axi_inputs
set_output_delay {*}[at_mean_arrival axi_clk] -max 2000 $axi_outputs
set_output_delay {*}[at_mean_arrival axi_clk] -min 0 $axi_outputs
