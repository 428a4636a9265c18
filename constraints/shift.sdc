# Scan shift mode of mob

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# pclk: APB and chain 8
set apb_in [get_ports {presetn psel penable pwrite paddr* pwdata* scan_in[8]}]
set apb_out [get_ports {prdata* pready pslverr scan_out[8]}]
set_input_delay {*}$apb_outside -max 4000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 4000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# clk: every other port
set core_in [get_ports {ld0_* ld1_* st_* ret_* l1_wr_ready fill_in_* rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]} -filter "direction == input"]
set core_out [get_ports {ld0_ready ld1_ready st_ready fwd* alias_* l1_wr_valid l1_wr_addr* l1_wr_data* l1_wr_mask* fill_out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 4000 $core_in
set_input_delay {*}$outside -min 0 $core_in
set_output_delay {*}$outside -max 4000 $core_out
set_output_delay {*}$outside -min 0 $core_out

# Scan enable on both clocks
# scan_en is free in shift and reaches the scan flops and clock gates of both clocks, so its transition is timed into
# every SE pin against the budget of each pin's own clock. It changes only between shift and capture, and the tester
# gives it a budget on each clock, so a path from one clock's budget to the other clock's registers is bounded by the
# shift period, not by the 1,250 ps of the functional crossing, which no 4 ns budget can meet.
set_input_delay {*}$apb_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
# The same bound holds from the pclk budget to the clk registers.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]

# Register access crossing between clk and pclk
# No chain mixes the clocks, but the functional crossing paths stay in the netlist: give them the functional bound.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The same bound holds for the paths from clk to pclk.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The two clocks are asynchronous, so no hold relation exists from pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Likewise no hold relation exists from clk to pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
