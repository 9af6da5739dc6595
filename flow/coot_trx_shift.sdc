# Scan shift mode: every clock pad at 25 MHz, in phase

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name io_clk -period 40.0 [get_ports io_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# The tester holds scan_en high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# test_mode bypasses the reset synchronisers, so reset_n reaches every register directly.
set_case_analysis 1 [get_ports test_mode]
# The tester holds reset_n released while it shifts.
set_case_analysis 1 [get_ports reset_n]

# Derates for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Scan chains: chain 0 in at ring_clk, the others at core_clk, all out from io_clk registers
set_input_delay -clock ring_clk -max 20.0 [get_ports {scan_in[0]}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {scan_in[0]}]
set_input_delay -clock core_clk -max 20.0 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay -clock io_clk -max 20.0 [get_ports {scan_out[*]}]
set_output_delay -clock io_clk -min 0.0 [get_ports {scan_out[*]}]

# Stream ports (io_clk)
set stream_inputs [get_ports {in_data[*] in_valid in_start out_ready}]
set_input_delay -clock io_clk -max 20.0 $stream_inputs
set_input_delay -clock io_clk -min 0.0 $stream_inputs
set stream_outputs [get_ports {out_data[*] out_valid out_start in_ready interrupt}]
set_output_delay -clock io_clk -max 20.0 $stream_outputs
set_output_delay -clock io_clk -min 0.0 $stream_outputs

# Register ring (ring_clk)
set ring_inputs [get_ports {ring_in ring_sync}]
set_input_delay -clock ring_clk -max 20.0 $ring_inputs
set_input_delay -clock ring_clk -min 0.0 $ring_inputs
set_output_delay -clock ring_clk -max 20.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]
