// Four-state reset check of wisun_bb
`timescale 1ns / 1ps

module reset_x_tb;

  localparam time RESET_LOW     = 400ns;
  localparam int  BB_CYCLES     = 1000;
  localparam int  RING_CYCLES   = 200;
  localparam int  WALK_CYCLES   = 512;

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

  // Track the run
  string  phase;
  int     errors;
  bit     bb_armed;
  bit     ring_armed;
  longint bb_cycle;
  longint ring_cycle;
  longint bb_edges;
  longint ring_edges;
  longint ready_cycle;

  // Report the first error of each kind, and count them all
  int failures[string];

  function automatic void fail(string kind, string message);
    errors++;
    if (!failures.exists(kind)) begin
      failures[kind] = 0;
      $error("%s", message);
    end
    failures[kind]++;
  endfunction

  // Check that an output is neither X nor Z once its domain has left reset
  function automatic void known(string name, bit unknown, string value, string clock,
                               longint cycle, string edge_name);
    string reset_name;
    reset_name = clock == "clk_bb" ? "rst_bb_n" : "rst_ring_n";
    if (unknown)
      fail({name, " after the release, ", phase},
           $sformatf("%s is %s at %s cycle %0d (%s edge) after the release of %s, %s", name,
                     value, clock, cycle, edge_name, reset_name, phase));
  endfunction

  `define KNOWN(signal, clock) \
    known(`"signal`", $isunknown(signal), $sformatf("%b", signal), clock, cycle, edge_name)

  // Check the outputs that a reset holds low
  function automatic void low_in_reset(string name, logic value, string clock, string edge_name);
    if (value !== 1'b0)
      fail({name, " in the reset, ", phase},
           $sformatf("%s is %b during the %s reset (%s edge), %s", name, value, clock,
                     edge_name, phase));
  endfunction

  // The scan outputs are only defined while shifting, so count their X edges for information
  longint scan_unknown;
  longint scan_last_cycle;

  // Run both clocks at their functional periods. They start 1 ns after the power-up reset is
  // asserted, because a register clocked before the reset can leave X on its own and hide a
  // missing reset.
  initial begin
    clk_bb = 1'b0;
    #2;
    forever begin
      #4.167 clk_bb = 1'b1;
      #4.166 clk_bb = 1'b0;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #2;
    forever #25 clk_ring = ~clk_ring;
  end

  // Count cycles from each release. The first rising edge after it is cycle 1, and a falling
  // edge carries the number of the rising edge before it.
  always @(posedge clk_bb) bb_cycle <= rst_bb_n ? bb_cycle + 1 : 0;
  always @(posedge clk_ring) ring_cycle <= rst_ring_n ? ring_cycle + 1 : 0;

  // Check the clk_bb outputs at both edges
  always @(clk_bb) begin
    string edge_name;
    longint cycle;
    edge_name = clk_bb ? "rising" : "falling";
    cycle = clk_bb ? bb_cycle + 1 : bb_cycle;
    if (rst_bb_n !== 1'b1) begin
      if (bb_armed) begin
        low_in_reset("tx_axis_tready", tx_axis_tready, "clk_bb", edge_name);
        low_in_reset("rx_axis_tvalid", rx_axis_tvalid, "clk_bb", edge_name);
        low_in_reset("synth_load", synth_load, "clk_bb", edge_name);
        low_in_reset("dac_valid", dac_valid, "clk_bb", edge_name);
      end
    end else if (bb_armed) begin
      bb_edges++;
      `KNOWN(synth_load, "clk_bb");
      `KNOWN(dac_valid, "clk_bb");
      `KNOWN(tx_axis_tready, "clk_bb");
      `KNOWN(rx_axis_tvalid, "clk_bb");
      `KNOWN(rx_axis_tlast, "clk_bb");
      `KNOWN(rx_axis_tkeep, "clk_bb");
      `KNOWN(rx_axis_tid, "clk_bb");
      `KNOWN(synth_word, "clk_bb");
      `KNOWN(dac_i, "clk_bb");
      `KNOWN(dac_q, "clk_bb");
      `KNOWN(rx_axis_tdata, "clk_bb");
      if ($isunknown(scan_out)) begin
        scan_unknown++;
        scan_last_cycle = cycle;
      end
      if (tx_axis_tready === 1'b1 && ready_cycle < 0) ready_cycle = cycle;
    end
  end

  // Check the clk_ring outputs at both edges
  always @(clk_ring) begin
    string edge_name;
    longint cycle;
    edge_name = clk_ring ? "rising" : "falling";
    cycle = clk_ring ? ring_cycle + 1 : ring_cycle;
    if (rst_ring_n !== 1'b1) begin
      if (ring_armed) low_in_reset("ring_out_valid", ring_out_valid, "clk_ring", edge_name);
    end else if (ring_armed) begin
      ring_edges++;
      `KNOWN(ring_out_valid, "clk_ring");
      `KNOWN(ring_out_data, "clk_ring");
    end
  end

  // Change a reset well away from the rising edges of both clocks
  task automatic quiet_point();
    @(negedge clk_ring);
    @(negedge clk_bb);
    #1;
  endtask

  // Count the outputs that are X before the first reset, to see the four-state start
  task automatic check_start();
    int unknown;
    unknown = $isunknown(synth_load) + $isunknown(dac_valid) + $isunknown(tx_axis_tready)
            + $isunknown(rx_axis_tvalid) + $isunknown(rx_axis_tlast) + $isunknown(rx_axis_tkeep)
            + $isunknown(rx_axis_tid) + $isunknown(synth_word) + $isunknown(dac_i)
            + $isunknown(dac_q) + $isunknown(rx_axis_tdata) + $isunknown(ring_out_valid)
            + $isunknown(ring_out_data);
    $display("%t: before the first reset %0d of 13 outputs are X", $realtime, unknown);
    if (unknown == 0)
      fail("start", "every output is known before the first reset, not the four-state start");
  endtask

  // Hold the chosen resets low for the minimum time
  task automatic pulse_reset(bit bb, bit ring);
    if (bb) rst_bb_n = 1'b0;
    if (ring) rst_ring_n = 1'b0;
    $display("%t: %s: assert%s%s for %0d ns", $realtime, phase, bb ? " rst_bb_n" : "",
             ring ? " rst_ring_n" : "", RESET_LOW / 1ns);
    bb_armed = bb_armed | bb;
    ring_armed = ring_armed | ring;
    #(RESET_LOW);
    if (bb) rst_bb_n = 1'b1;
    if (ring) rst_ring_n = 1'b1;
    if (bb) ready_cycle = -1;
    $display("%t: %s: released", $realtime, phase);
  endtask

  // Wait out the check windows of the domains that were reset
  task automatic check_window(bit bb, bit ring);
    bb_edges = 0;
    ring_edges = 0;
    fork
      if (bb) wait (bb_cycle >= BB_CYCLES);
      if (ring) wait (ring_cycle >= RING_CYCLES);
    join
    @(negedge clk_bb);
    $display("%t: %s: %0d clk_bb and %0d clk_ring edges checked", $realtime, phase, bb_edges,
             ring_edges);
    if (bb) begin
      if (ready_cycle < 0)
        fail({"tx_axis_tready rise, ", phase},
             $sformatf("tx_axis_tready never rose within %0d clk_bb cycles, %s", BB_CYCLES,
                       phase));
      else if (ready_cycle <= WALK_CYCLES)
        fail({"tx_axis_tready rise, ", phase},
             $sformatf("tx_axis_tready rose at cycle %0d, before the %0d-cycle walk, %s",
                       ready_cycle, WALK_CYCLES, phase));
      else
        $display("%t: %s: tx_axis_tready rose at clk_bb cycle %0d", $realtime, phase,
                 ready_cycle);
    end
    if (scan_unknown == 0)
      $display("%t: %s: scan_out known at every edge", $realtime, phase);
    else
      $display("%t: %s: scan_out X at %0d edges, last at clk_bb cycle %0d", $realtime, phase,
               scan_unknown, scan_last_cycle);
    scan_unknown = 0;
  endtask

  // Read RING_ID to see that the ring node is out of reset
  task automatic ring_id_read();
    logic [7:0] request[8] = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    logic [7:0] expected[8] = '{8'h00, 8'h80, 8'h00, 8'h00, 8'h57, 8'h53, 8'h00, 8'h01};
    logic [7:0] response[8];
    int count;

    // Change the bytes on the falling edge
    for (int i = 0; i < 8; i++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = request[i];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;

    count = 0;
    fork
      begin
        while (count < 8) begin
          @(posedge clk_ring);
          if (ring_out_valid === 1'b1) begin
            response[count] = ring_out_data;
            count++;
          end
        end
      end
      begin
        repeat (60) @(posedge clk_ring);
      end
    join_any
    disable fork;

    if (count < 8) begin
      fail({"RING_ID read, ", phase},
           $sformatf("RING_ID read: %0d of 8 response bytes, %s", count, phase));
      return;
    end
    for (int i = 0; i < 8; i++) begin
      if (response[i] !== expected[i]) begin
        fail({"RING_ID read, ", phase},
             $sformatf("RING_ID read: response byte %0d is %h, not %h, %s", i, response[i],
                       expected[i], phase));
        return;
      end
    end
    $display("%t: %s: RING_ID read back 0x57530001", $realtime, phase);
  endtask

  initial begin
    rst_bb_n = 1'b1;
    rst_ring_n = 1'b1;
    adc_i = '0;
    adc_q = '0;
    adc_valid = 1'b0;
    tx_axis_tdata = '0;
    tx_axis_tkeep = '0;
    tx_axis_tlast = 1'b0;
    tx_axis_tvalid = 1'b0;
    rx_axis_tready = 1'b1;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    ready_cycle = -1;
    scan_unknown = 0;
    $timeformat(-9, 3, " ns", 0);

    // Reset both domains from the four-state start
    #1;
    check_start();
    phase = "power-up reset";
    pulse_reset(1, 1);
    check_window(1, 1);
    ring_id_read();

    // Reset the baseband alone, with the ring running
    quiet_point();
    phase = "clk_bb reset";
    pulse_reset(1, 0);
    check_window(1, 0);
    ring_id_read();

    // Reset the ring alone, with the baseband running
    quiet_point();
    phase = "clk_ring reset";
    pulse_reset(0, 1);
    check_window(0, 1);
    ring_id_read();

    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      foreach (failures[kind]) $display("  %s: %0d failed checks", kind, failures[kind]);
      $display("RESET X FAIL %0d failed checks", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #100us;
    fail("time-out", "time-out at 100 us");
    $display("RESET X FAIL time-out");
    $finish;
  end

  `undef KNOWN

endmodule
