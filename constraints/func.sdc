# Functional mode of mob

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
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

# clk: load and store ports
set load_store_in [get_ports {ld0_* ld1_* st_*} -filter "direction == input"]
set ready_out [get_ports {ld0_ready ld1_ready st_ready}]
set_input_delay {*}$outside -max 560 $load_store_in
set_input_delay {*}$outside -min 0 $load_store_in
set_output_delay {*}$outside -max 625 $ready_out
set_output_delay {*}$outside -min 0 $ready_out

# clk: forwarded data
set_output_delay {*}$outside -max 625 [get_ports fwd*]
set_output_delay {*}$outside -min 0 [get_ports fwd*]

# clk: retire
set_input_delay {*}$outside -max 680 [get_ports ret_*]
set_input_delay {*}$outside -min 0 [get_ports ret_*]

# clk: alias fault
set_output_delay {*}$outside -max 560 [get_ports alias_*]
set_output_delay {*}$outside -min 0 [get_ports alias_*]

# clk: drain to the L1
set_input_delay {*}$outside -max 500 [get_ports l1_wr_ready]
set_input_delay {*}$outside -min 0 [get_ports l1_wr_ready]
set_output_delay {*}$outside -max 500 [get_ports {l1_wr_valid l1_wr_addr* l1_wr_data* l1_wr_mask*}]
set_output_delay {*}$outside -min 0 [get_ports {l1_wr_valid l1_wr_addr* l1_wr_data* l1_wr_mask*}]

# clk: fill bus
set_input_delay {*}$outside -max 680 [get_ports fill_in_*]
set_input_delay {*}$outside -min 0 [get_ports fill_in_*]
set_output_delay {*}$outside -max 625 [get_ports fill_out_*]
set_output_delay {*}$outside -min 0 [get_ports fill_out_*]

# clk: core reset
set_input_delay {*}$outside -max 560 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# pclk: APB
set apb_in [get_ports {presetn psel penable pwrite paddr* pwdata*}]
set apb_out [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 4000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# Scan ports, on the clock of their chain
set scan_core_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 560 $scan_core_in
set_input_delay {*}$outside -min 0 $scan_core_in
set_output_delay {*}$outside -max 625 $scan_core_out
set_output_delay {*}$outside -min 0 $scan_core_out
set_input_delay {*}$apb_outside -max 560 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max 625 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]

# Hold the scan enable low in sign-off
# scan_en is 0 throughout functional operation and switches only in scan test. The shift constraints leave it free,
# so its transition into every scan flop's SE pin and every clock gate's test enable is timed there, with the 4 ns
# budget of every shift port. Left free here it would be timed as an 800 MHz input of clk into the pclk registers.
# The flow reads this file with scan_en free, so repair buffers the scan_en tree against its 560 ps budget: with
# the case analysis in the flow too, repair leaves the constant net unbuffered, and 116 clock-gate test enables
# had up to 693 ps of slew (global route of grt-2). The sign-off run sets SIGNOFF_MODE.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Register access crossing between clk and pclk
# The APB slave holds address, write data and request stable until the acknowledge has come back through mob_sync,
# so only the skew across the request bundle needs a bound, here one core clock period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The core side holds read data and error bit stable until the request falls, so the return bundle gets the same bound.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The two clocks are asynchronous, so no hold relation exists from pclk to clk; the synchronizers absorb it.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Likewise no hold relation exists from clk to pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
