# CLOCKS
# clk_dec at 78.125 MHz: the 2.5 GHz slot rate divided by 32 (12.8 ns), the
# requirements' grade.
create_clock -name clk_dec -period 12.8 [get_ports clk_dec]
create_clock -name HCLK -period 20.0 [get_ports HCLK]

set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode: scan shift and the reset bypass are off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the scan muxes select the functional data.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set ahb_inputs [get_ports {HRESETn HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HWDATA[*] HREADY}]
set ahb_outputs [get_ports {HRDATA[*] HREADYOUT HRESP irq}]
set_load 0.020 $ahb_outputs

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# SLEW
# The SRAM views ask 0.04 ns of their address and mask pins, which no cell meets at
# the slow corner. Those pins are held to this design limit instead, and sign-off
# lists them as macro pins.
set_max_transition 0.75 [current_design]

# PORT BUDGETS, FROM THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set decoder [at_mean_arrival clk_dec]
set fabric [at_mean_arrival HCLK]

# slot input, west
set slot_inputs [get_ports {s_valid s_data[*] s_last}]
set_input_delay {*}$decoder -max 5.1 $slot_inputs
set_input_delay {*}$decoder -min 0.0 $slot_inputs
set_output_delay {*}$decoder -max 5.1 [get_ports s_ready]
set_output_delay {*}$decoder -min 0.0 [get_ports s_ready]

# data output, east
set data_outputs [get_ports {m_valid m_data[*] m_last m_error}]
set_input_delay {*}$decoder -max 5.8 [get_ports m_ready]
set_input_delay {*}$decoder -min 0.0 [get_ports m_ready]
set_output_delay {*}$decoder -max 5.8 $data_outputs
set_output_delay {*}$decoder -min 0.0 $data_outputs

# AHB-Lite and interrupt, north; HRESETn is timed here for recovery and removal
set_input_delay {*}$fabric -max 11.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 11.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# test ports, held or unused in this mode
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$decoder -max 5.1 $test_inputs
set_input_delay {*}$decoder -min 0.0 $test_inputs
set_output_delay {*}$decoder -max 5.8 [get_ports {scan_out[*]}]
set_output_delay {*}$decoder -min 0.0 [get_ports {scan_out[*]}]

# DECODER RESET
# dec_rst_n asserts asynchronously and releases through the reset synchronizer, so its
# assertion is bounded to one decoder period (12.8 ns at 78.125 MHz) and has no hold
# check.
set_max_delay 12.8 -from [get_ports dec_rst_n]
# Asynchronous assertion: hold does not apply to a path without a launching clock.
set_false_path -hold -from [get_ports dec_rst_n]

# CLOCK DOMAIN CROSSINGS
# Every path between the clocks ends in a two-flop synchronizer or in data that a
# synchronized handshake qualifies, so each is bounded to one decoder period, the
# shorter of the two clocks' periods (12.8 ns at 78.125 MHz, against HCLK's 20 ns).
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk_dec] -to [get_clocks HCLK]
# Bounded crossing into the decoder clock, as above: one decoder period, 12.8 ns.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks HCLK] -to [get_clocks clk_dec]
# Hold between asynchronous clocks has no meaning for a synchronized crossing.
set_false_path -hold -from [get_clocks clk_dec] -to [get_clocks HCLK]
# Hold between asynchronous clocks has no meaning for a synchronized crossing.
set_false_path -hold -from [get_clocks HCLK] -to [get_clocks clk_dec]
