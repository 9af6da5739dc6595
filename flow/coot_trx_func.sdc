# Functional mode: coot_trx at the pads

# Clocks
create_clock -name core_clk -period 8.5 [get_ports core_clk]
create_clock -name io_clk -period 37.037 [get_ports io_clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Functional mode runs with the reset synchronisers in place.
set_case_analysis 0 [get_ports test_mode]

# Derates for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Input stream (io_clk)
set stream_inputs [get_ports {in_data[*] in_valid in_start out_ready}]
set_input_delay -clock io_clk -max 17.0 $stream_inputs
set_input_delay -clock io_clk -min 2.0 $stream_inputs

# Output stream and interrupt (io_clk)
set stream_outputs [get_ports {out_data[*] out_valid out_start in_ready interrupt}]
set_output_delay -clock io_clk -max 25.04 $stream_outputs
set_output_delay -clock io_clk -min 0.0 $stream_outputs

# Register ring (ring_clk)
set ring_inputs [get_ports {ring_in ring_sync}]
set_input_delay -clock ring_clk -max 40.0 $ring_inputs
set_input_delay -clock ring_clk -min 0.0 $ring_inputs
set_output_delay -clock ring_clk -max 45.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]

# Scan ports: chain 0 starts on the ring_clk registers, the others on core_clk registers, and every chain ends on an io_clk register
# scan_in[0] is timed against the clock of its first register. Against core_clk it was a crossing bounded at 8.5 ns, which the delay cells for its hold in shift mode overran once ring_clk was delayed to core_clk's depth.
set_input_delay -clock ring_clk -max 50.0 [get_ports {scan_in[0]}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {scan_in[0]}]
set_input_delay -clock core_clk -max 4.25 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay -clock io_clk -max 18.52 [get_ports {scan_out[*]}]
set_output_delay -clock io_clk -min 0.0 [get_ports {scan_out[*]}]

# Reset
set_input_delay -clock core_clk -max 4.25 [get_ports reset_n]
set_input_delay -clock core_clk -min 0.0 [get_ports reset_n]
# reset_n is asynchronous: it is asserted directly and released through one synchroniser in each domain, so it gets one core period and no hold check.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports reset_n]
# The release is timed by the synchroniser of each domain.
set_false_path -hold -from [get_ports reset_n]

# Crossings between io_clk and core_clk
# Input FIFO words and Gray pointers, and the interrupt, cross through synchronisers or as held data: one core period bounds the skew between bits.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks io_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks io_clk] -to [get_clocks core_clk]
# Output FIFO words and Gray pointers, and the interrupt status, cross through synchronisers or as held data: one core period bounds the skew between bits.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks io_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks io_clk]

# Crossings between ring_clk and core_clk
# The register request crosses as a synchronised toggle with its frame held: one core period bounds the skew between bits.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The acknowledge crosses as a synchronised toggle with its read data held: one core period bounds the skew between bits.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
