// Scan shift check of wisun_bb
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS   = 8;
  localparam time PERIOD   = 40ns;
  localparam int  WINDOW   = 64;
  localparam int  PROGRESS = 500;

  logic        clk_bb;
  logic        rst_bb_n;
  logic        clk_ring;
  logic        rst_ring_n;
  logic [15:0] synth_word;
  logic        synth_load;
  logic [11:0] dac_i;
  logic [11:0] dac_q;
  logic        dac_valid;
  logic [11:0] adc_i;
  logic [11:0] adc_q;
  logic        adc_valid;
  logic [31:0] tx_axis_tdata;
  logic [3:0]  tx_axis_tkeep;
  logic        tx_axis_tlast;
  logic        tx_axis_tvalid;
  logic        tx_axis_tready;
  logic [31:0] rx_axis_tdata;
  logic [3:0]  rx_axis_tkeep;
  logic        rx_axis_tlast;
  logic [2:0]  rx_axis_tid;
  logic        rx_axis_tvalid;
  logic        rx_axis_tready;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  wisun_bb dut (.*);

  // Shift clocks
  initial begin
    clk_bb   = 1'b0;
    clk_ring = 1'b0;
  end
  always #(PERIOD / 2) clk_bb   = ~clk_bb;
  always #(PERIOD / 2) clk_ring = ~clk_ring;

  int   expected [CHAINS];
  bit   pattern  [CHAINS][];
  logic observed [CHAINS][];
  int   cycles;
  int   failures;

  // First cycle at which the start of the pattern leaves the chain, or -1
  function automatic int find_length(int chain);
    for (int start = 1; start + WINDOW - 1 <= cycles; start++) begin
      int offset = 0;
      while (offset < WINDOW && observed[chain][start + offset] === pattern[chain][offset])
        offset++;
      if (offset == WINDOW)
        return start;
    end
    return -1;
  endfunction

  task automatic check_chain(int chain);
    int length = find_length(chain);
    int flushed;
    int compared = 0;
    int unknown = 0;
    int wrong = 0;
    int first_unknown = -1;
    int first_wrong = -1;

    if (length < 0) begin
      $error("chain %0d: pattern never reached scan_out[%0d] in %0d cycles", chain, chain, cycles);
      failures++;
    end else if (length != expected[chain]) begin
      $error("chain %0d: length %0d, expected %0d", chain, length, expected[chain]);
      failures++;
    end

    // Compare every bit once the chain has been flushed
    flushed = (length < 0 || length > expected[chain]) ? expected[chain] : length;
    for (int shift = flushed; shift <= cycles; shift++) begin
      if ($isunknown(observed[chain][shift])) begin
        unknown++;
        if (first_unknown < 0)
          first_unknown = shift;
      end else if (length >= 0 && shift >= length) begin
        compared++;
        if (observed[chain][shift] !== pattern[chain][shift - length]) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = shift;
        end
      end
    end

    if (unknown > 0) begin
      $error("chain %0d: %0d X bits on scan_out[%0d] from cycle %0d on, the first at cycle %0d",
             chain, unknown, chain, flushed, first_unknown);
      failures++;
    end
    if (wrong > 0) begin
      $error("chain %0d: %0d of %0d bits differ, the first at cycle %0d", chain, wrong, compared, first_wrong);
      failures++;
    end
    if (length >= 0 && compared < 2 * expected[chain]) begin
      $error("chain %0d: only %0d bits compared, %0d needed", chain, compared, 2 * expected[chain]);
      failures++;
    end
    if (length == expected[chain] && unknown == 0 && wrong == 0)
      $display("chain %0d: length %0d as expected, %0d bits compared", chain, length, compared);
  endtask

  initial begin
    automatic int longest = 0;

    // Read the expected lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), expected[chain]) || expected[chain] < 1) begin
        $error("chain %0d: no +chain_length_%0d", chain, chain);
        $finish;
      end
      if (expected[chain] > longest)
        longest = expected[chain];
    end
    cycles = 3 * longest + WINDOW;

    // Draw a pattern for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain]  = new[cycles];
      observed[chain] = new[cycles + 1];
      for (int bit_index = 0; bit_index < cycles; bit_index++)
        pattern[chain][bit_index] = $urandom_range(1, 0);
    end

    // Hold test mode and shift enable, resets released, functional inputs idle
    test_mode      = 1'b1;
    scan_en        = 1'b1;
    rst_bb_n       = 1'b1;
    rst_ring_n     = 1'b1;
    adc_i          = '0;
    adc_q          = '0;
    adc_valid      = 1'b0;
    tx_axis_tdata  = '0;
    tx_axis_tkeep  = '0;
    tx_axis_tlast  = 1'b0;
    tx_axis_tvalid = 1'b0;
    rx_axis_tready = 1'b0;
    ring_in_data   = '0;
    ring_in_valid  = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];

    // Shift, sampling scan_out and driving scan_in on the falling edge
    $display("scan: shifting %0d cycles of %0d ns on %0d chains, longest %0d", cycles, PERIOD / 1ns, CHAINS, longest);
    for (int shift = 1; shift <= cycles; shift++) begin
      @(negedge clk_bb);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][shift] = scan_out[chain];
        if (shift < cycles)
          scan_in[chain] = pattern[chain][shift];
      end
      if (shift % PROGRESS == 0)
        $display("scan: cycle %0d of %0d", shift, cycles);
    end

    // Check each chain
    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain);

    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("scan: %0d failures", failures);
    $finish;
  end

endmodule
