source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 900.9 [get_ports clk]
create_clock -name axi_clk -period 1801.8 [get_ports axi_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# axi_clk is divided outside the block, so the two clocks meet at the pins with up to 20 ps of skew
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

# the tester holds scan_en and scan_mode low outside test, so functional timing sees neither the shift path
# nor the reset bypass of the synchronizers
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# host doorbells
set host_inputs [get_ports {host*_valid host*_vf* host*_bytes*}]
set host_outputs [get_ports {host*_ready}]
set_input_delay {*}[at_mean_arrival clk] -max 315 $host_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $host_inputs
set_output_delay {*}[at_mean_arrival clk] -max 315 $host_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $host_outputs

# grant port and credit return
set grant_outputs [get_ports {grant_*}]
set credit_input [get_ports credit_return]
set_input_delay {*}[at_mean_arrival clk] -max 450 $credit_input
set_input_delay {*}[at_mean_arrival clk] -min 0 $credit_input
set_output_delay {*}[at_mean_arrival clk] -max 450 $grant_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $grant_outputs

# axi4-lite slave
set axi_inputs [get_ports {s_axi_*} -filter "direction == input"]
set axi_outputs [get_ports {s_axi_*} -filter "direction == output"]
set_input_delay {*}[at_mean_arrival axi_clk] -max 990 $axi_inputs
set_input_delay {*}[at_mean_arrival axi_clk] -min 0 $axi_inputs
set_output_delay {*}[at_mean_arrival axi_clk] -max 990 $axi_outputs
set_output_delay {*}[at_mean_arrival axi_clk] -min 0 $axi_outputs

# scan ports while the core runs
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay {*}[at_mean_arrival clk] -max 450 $scan_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival clk] -max 450 $scan_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $scan_outputs

# asynchronous inputs
# rst_n reaches the core synchronizer and, through one gate each, the data inputs of the port handshake registers.
# axi_rst_n reaches its own synchronizer and the asynchronous clears of the axi slave. Both are released at any
# time, so they get no hold check. The bound of one period of their own clock covers the synchronizers and keeps
# every clear of the axi slave within the same cycle.
set_max_delay 900.9 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1801.8 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# the port handshake registers take rst_n at their next clock edge, so that each partner sees the same handshake
# as the block. An assertion in the first half of a clk cycle comes at least half a clk period before the next edge
# of either clock. The clk bound names the registers, since the core synchronizer needs no more than a period.
set_max_delay 450.45 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks axi_clk]
set_max_delay 450.45 -ignore_clock_latency -from [get_ports rst_n] \
  -to [get_pins {u_intake.host_ready*/D u_grant.grant_valid*/D u_grant.grant_active*/D}]

# time_tick toggles at any time and enters a two-stage synchronizer, so it has no hold check. One core period
# bounds its wire, well inside the four cycles between toggles.
set_max_delay 900.9 -ignore_clock_latency -from [get_ports time_tick]
set_false_path -hold -from [get_ports time_tick]
