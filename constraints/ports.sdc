# Ports of wisun_bb

# Clocks and controls
# The clocks come from the top's tree, whose last stage is taken as a buf_8. Resets and test controls come from the
# top's own buffer trees, taken as a buf_4.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_bb clk_ring}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_bb_n rst_ring_n scan_en test_mode}]

# Converter streams
# The converter's interface block abuts the baseband, so its flip-flops drive these pins through a buf_2 and a wire
# of a few microns, and the dac pins see about 5 fF.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {adc_i[*] adc_q[*] adc_valid}]
set_load 0.005 [get_ports {dac_i[*] dac_q[*] dac_valid}]

# Host streams
# The host bridge sits across a routing channel, about 150 um away, so it drives through a buf_4 and each pin sees
# about 20 fF of wire and input.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {tx_axis_tdata[*] tx_axis_tkeep[*] tx_axis_tlast tx_axis_tvalid rx_axis_tready}]
set_load 0.020 [get_ports {tx_axis_tready rx_axis_tdata[*] rx_axis_tkeep[*] rx_axis_tlast rx_axis_tid[*] rx_axis_tvalid}]

# Synthesizer control
# The synthesizer sits in the analog front end at the far side of the die, so these pins see a long wire up to the
# top's first repeater, taken as 50 fF.
set_load 0.050 [get_ports {synth_word[*] synth_load}]

# Register ring
# The neighboring ring nodes are other blocks of the die, a few hundred microns away. They drive through a buf_4,
# and each output sees about 30 fF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {ring_in_data[*] ring_in_valid}]
set_load 0.030 [get_ports {ring_out_data[*] ring_out_valid}]

# Scan chains
# The scan pins reach the tester through the top's scan routing, driven by a buf_4 and loaded with about 10 fF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_in[*]}]
set_load 0.010 [get_ports {scan_out[*]}]

# Measure budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set bb_outside [at_mean_arrival clk_bb]
set ring_outside [at_mean_arrival clk_ring]

# Converter delays
set_input_delay {*}$bb_outside -min 0.0 [get_ports {adc_i[*] adc_q[*] adc_valid}]
set_input_delay {*}$bb_outside -max 3.3 [get_ports {adc_i[*] adc_q[*] adc_valid}]
set_output_delay {*}$bb_outside -min 0.0 [get_ports {dac_i[*] dac_q[*] dac_valid}]
set_output_delay {*}$bb_outside -max 3.3 [get_ports {dac_i[*] dac_q[*] dac_valid}]

# Host delays
set_input_delay {*}$bb_outside -min 0.0 [get_ports {tx_axis_tdata[*] tx_axis_tkeep[*] tx_axis_tlast tx_axis_tvalid rx_axis_tready}]
set_input_delay {*}$bb_outside -max 4.2 [get_ports {tx_axis_tdata[*] tx_axis_tkeep[*] tx_axis_tlast tx_axis_tvalid rx_axis_tready}]
set_output_delay {*}$bb_outside -min 0.0 [get_ports {tx_axis_tready rx_axis_tdata[*] rx_axis_tkeep[*] rx_axis_tlast rx_axis_tid[*] rx_axis_tvalid}]
set_output_delay {*}$bb_outside -max 4.2 [get_ports {tx_axis_tready rx_axis_tdata[*] rx_axis_tkeep[*] rx_axis_tlast rx_axis_tid[*] rx_axis_tvalid}]

# Synthesizer delays
set_output_delay {*}$bb_outside -min 0.0 [get_ports {synth_word[*] synth_load}]
set_output_delay {*}$bb_outside -max 4.5 [get_ports {synth_word[*] synth_load}]

# Ring delays
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -max 20.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {ring_out_data[*] ring_out_valid}]

# Scan delays, chains 0 to 6 on clk_bb and chain 7 on clk_ring
set bb_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set bb_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$bb_outside -min 0.0 $bb_scan_in
set_input_delay {*}$bb_outside -max $scan_budget $bb_scan_in
set_output_delay {*}$bb_outside -min 0.0 $bb_scan_out
set_output_delay {*}$bb_outside -max $scan_budget $bb_scan_out
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -max $scan_budget [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -max $scan_budget [get_ports {scan_out[7]}]
