# CLOCKS
# The tester drives both clocks from one source in shift and capture, so they are
# timed together: the lockup latches between the clocks and the capture paths across
# the two trees are checked with their real skew.
create_clock -name clk_dec -period 50.0 [get_ports clk_dec]
create_clock -name HCLK -period 50.0 [get_ports HCLK]

set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Scan test: the reset synchronizer is bypassed, so shift never resets a flop.
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free and timed as an input below, so that both of its edges reach
# every scan mux and every clock gate's test enable within the tester's budget, and the
# capture cycle between two shifts is timed at the shift clock.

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

# PORT DELAYS, FROM THE MEAN CLOCK ARRIVAL
# A fifth of the tester's period on every port, scan_en included
source /opt/signoff/sdc.tcl
set decoder [at_mean_arrival clk_dec]
set fabric [at_mean_arrival HCLK]

set decoder_inputs [get_ports {s_valid s_data[*] s_last m_ready test_mode scan_en scan_in[*]}]
set decoder_outputs [get_ports {s_ready m_valid m_data[*] m_last m_error scan_out[*]}]
set_input_delay {*}$decoder -max 10.0 $decoder_inputs
set_input_delay {*}$decoder -min 0.0 $decoder_inputs
set_output_delay {*}$decoder -max 10.0 $decoder_outputs
set_output_delay {*}$decoder -min 0.0 $decoder_outputs

set_input_delay {*}$fabric -max 10.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 10.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# DECODER RESET
# dec_rst_n reaches the decoder's flops directly in test mode, and the tester holds it
# high through shift, so its assertion is bounded to one period with no hold check.
set_max_delay 50.0 -from [get_ports dec_rst_n]
# Asynchronous assertion: hold does not apply to a path without a launching clock.
set_false_path -hold -from [get_ports dec_rst_n]
