# Pin order of wisun_bb
# Each list runs from west to east on the north edge and from north to south on the west and east edges.
# Buses are listed from their most significant bit.

proc bus_bits {name msb} {
  set bits {}
  for {set i $msb} {$i >= 0} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# North edge, above the neighbor banks
set pins_north_west [concat [bus_bits synth_word 15] synth_load]

# North edge, middle
set pins_north_middle [concat \
  [bus_bits dac_i 11] [bus_bits dac_q 11] dac_valid \
  clk_bb rst_bb_n \
  [bus_bits adc_i 11] [bus_bits adc_q 11] adc_valid]

# North edge, above the receive buffers
set pins_north_east [concat \
  [bus_bits tx_axis_tdata 31] [bus_bits tx_axis_tkeep 3] tx_axis_tlast tx_axis_tvalid tx_axis_tready \
  [bus_bits rx_axis_tdata 31] [bus_bits rx_axis_tkeep 3] rx_axis_tlast [bus_bits rx_axis_tid 2] \
  rx_axis_tvalid rx_axis_tready]

# West edge, above the neighbor banks, then in their channels
set pins_west_top [concat clk_ring rst_ring_n [bus_bits ring_in_data 7] ring_in_valid]
set pins_west_channels [concat scan_en test_mode [lreverse [bus_bits scan_in 7]]]

# East edge, above the receive buffers, then in their channels
set pins_east_top [concat [bus_bits ring_out_data 7] ring_out_valid]
set pins_east_channels [lreverse [bus_bits scan_out 7]]
