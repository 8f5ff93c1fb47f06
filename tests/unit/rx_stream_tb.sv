// Receive stream unit testbench
`timescale 1ns / 1ps

module rx_stream_tb;
  import wisun_pkg::*;

  localparam int N_SLICES = 4;

  typedef struct {
    logic [31:0] data;
    logic [3:0]  keep;
    logic        last;
  } beat_t;

  typedef struct {
    int          length;
    logic [4:0]  flags;
    channel_t    channel;
    logic [39:0] time_us;
    logic [15:0] energy;
  } frame_t;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b1;
  logic [N_SLICES-1:0]       frame_ready = '0;
  logic [N_SLICES-1:0][15:0] frame_phr = '0;
  logic [N_SLICES-1:0][39:0] frame_time = '0;
  logic [N_SLICES-1:0][15:0] frame_energy = '0;
  channel_t [N_SLICES-1:0]   frame_channel = '0;
  logic [N_SLICES-1:0]       frame_taken;
  logic [N_SLICES-1:0]       buf_cs;
  logic [N_SLICES-1:0][8:0]  buf_addr;
  logic [N_SLICES-1:0][31:0] buf_rdata;
  logic                      sweep_request = 1'b0;
  logic                      sweep_grant;
  logic                      sweep_valid = 1'b0;
  logic [31:0]               sweep_data = '0;
  logic                      sweep_last = 1'b0;
  logic                      sweep_credit;
  logic [31:0]               rx_axis_tdata;
  logic [3:0]                rx_axis_tkeep;
  logic                      rx_axis_tlast;
  logic [2:0]                rx_axis_tid;
  logic                      rx_axis_tvalid;
  logic                      rx_axis_tready = 1'b0;

  int errors = 0;
  int cycle = 0;
  int ready_percent = 60;

  always #4.1667 clk = ~clk;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  rx_stream #(
    .N_SLICES (N_SLICES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .frame_ready    (frame_ready),
    .frame_phr      (frame_phr),
    .frame_time     (frame_time),
    .frame_energy   (frame_energy),
    .frame_channel  (frame_channel),
    .frame_taken    (frame_taken),
    .buf_cs         (buf_cs),
    .buf_addr       (buf_addr),
    .buf_rdata      (buf_rdata),
    .sweep_request  (sweep_request),
    .sweep_grant    (sweep_grant),
    .sweep_valid    (sweep_valid),
    .sweep_data     (sweep_data),
    .sweep_last     (sweep_last),
    .sweep_credit   (sweep_credit),
    .rx_axis_tdata  (rx_axis_tdata),
    .rx_axis_tkeep  (rx_axis_tkeep),
    .rx_axis_tlast  (rx_axis_tlast),
    .rx_axis_tid    (rx_axis_tid),
    .rx_axis_tvalid (rx_axis_tvalid),
    .rx_axis_tready (rx_axis_tready)
  );

  // Slice buffers with two cycles of read latency
  logic [31:0] memory [N_SLICES][512];
  logic [N_SLICES-1:0][31:0] read_stage;

  for (genvar k = 0; k < N_SLICES; k++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (buf_cs[k]) begin
        read_stage[k] <= memory[k][buf_addr[k]];
      end
      buf_rdata[k] <= read_stage[k];
    end
  end

  // Drive tready at random
  always @(negedge clk) begin
    rx_axis_tready <= ($urandom_range(99) < ready_percent);
  end

  // Expected packets per slice and of the sweep
  beat_t expected [8][$];
  int    packet_order [$];
  int    packet_start [$];
  int    packet_end [$];
  int    packets_seen = 0;
  frame_t pending [N_SLICES][$];

  function automatic void queue_frame(int slice, frame_t frame, bit flip);
    logic [15:0] phr;
    logic [31:0] word;
    int words;
    phr = {frame.flags, 11'(frame.length)};
    expected[slice].push_back('{{phr, frame.channel, 3'(slice), 3'd1}, 4'hF, 1'b0});
    expected[slice].push_back('{frame.time_us[31:0], 4'hF, 1'b0});
    expected[slice].push_back('{{8'd0, frame.energy, frame.time_us[39:32]}, 4'hF, 1'b0});
    words = (frame.length + 3) / 4;
    for (int w = 0; w < words; w++) begin
      word = 32'(w * 32'h01010101) ^ 32'(slice << 28) ^ 32'(frame.length << 12);
      if (flip && (w == words / 2)) begin
        word = ~word;
      end
      expected[slice].push_back('{word, (w == words - 1) ? keep_of(frame.length) : 4'hF, w == words - 1});
    end
  endfunction

  function automatic logic [3:0] keep_of(int length);
    case (length % 4)
      1: return 4'b0001;
      2: return 4'b0011;
      3: return 4'b0111;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic frame_t random_frame(int length);
    frame_t frame;
    frame.length = length;
    frame.flags = 5'($urandom);
    frame.channel = channel_t'($urandom);
    frame.time_us = {8'($urandom), 32'($urandom)};
    frame.energy = 16'($urandom);
    return frame;
  endfunction

  // Present frames of each slice one at a time, as a demodulator would
  for (genvar k = 0; k < N_SLICES; k++) begin : g_slice
    initial begin
      frame_t frame;
      forever begin
        wait (pending[k].size() > 0);
        frame = pending[k].pop_front();
        for (int w = 0; w < (frame.length + 3) / 4; w++) begin
          memory[k][w] = 32'(w * 32'h01010101) ^ 32'(k << 28) ^ 32'(frame.length << 12);
        end
        @(negedge clk);
        frame_phr[k] = {frame.flags, 11'(frame.length)};
        frame_time[k] = frame.time_us;
        frame_energy[k] = frame.energy;
        frame_channel[k] = frame.channel;
        frame_ready[k] = 1'b1;
        @(posedge clk iff frame_taken[k]);
        @(negedge clk);
        frame_ready[k] = 1'b0;
        // Overwrite the buffer at once so that a late read shows up
        for (int w = 0; w < 512; w++) begin
          memory[k][w] = 32'hDEAD0000 | 32'(w);
        end
        repeat ($urandom_range(20)) @(negedge clk);
      end
    end

    always @(posedge clk) begin
      if (rst_n && frame_taken[k] && !frame_ready[k]) begin
        $display("ERROR: frame_taken %0d without a frame", k);
        errors++;
      end
      if (rst_n && buf_cs[k] && !frame_ready[k]) begin
        $display("ERROR: slice %0d buffer read without a frame", k);
        errors++;
      end
    end
  end

  // Check every beat against the packet expected for its tid
  int   beat_count = 0;
  int   packet_id = -1;
  int   first_cycle;

  always @(posedge clk) begin
    beat_t want;
    if (rst_n && rx_axis_tvalid && rx_axis_tready) begin
      if (beat_count == 0) begin
        packet_id = int'(rx_axis_tid);
        first_cycle = cycle;
      end else if (int'(rx_axis_tid) != packet_id) begin
        $display("ERROR: tid %0d inside a packet of tid %0d", rx_axis_tid, packet_id);
        errors++;
      end
      if (expected[rx_axis_tid].size() == 0) begin
        $display("ERROR: unexpected beat with tid %0d", rx_axis_tid);
        errors++;
      end else begin
        want = expected[rx_axis_tid].pop_front();
        if ((want.data !== rx_axis_tdata) || (want.keep !== rx_axis_tkeep) || (want.last !== rx_axis_tlast)) begin
          $display("ERROR: tid %0d beat %0d: %h/%b/%b, expected %h/%b/%b", rx_axis_tid, beat_count,
                   rx_axis_tdata, rx_axis_tkeep, rx_axis_tlast, want.data, want.keep, want.last);
          errors++;
        end
      end
      beat_count++;
      if (rx_axis_tlast) begin
        packet_order.push_back(packet_id);
        packet_start.push_back(first_cycle);
        packet_end.push_back(cycle);
        packets_seen++;
        beat_count = 0;
      end
    end
  end

  // Sweep source that spends and earns credits like the hop engine
  int credits = 0;

  always @(posedge clk) begin
    if (sweep_credit) begin
      credits <= credits + 1;
    end
  end

  task automatic run_sweep(int results, int push_percent);
    logic [31:0] word;
    logic [31:0] words [$];
    int sent;
    sent = 0;
    for (int n = 0; n < results; n++) begin
      if ($urandom_range(3) == 0) begin
        word = {1'b1, 22'd0, 9'(n)};
      end else begin
        word = {1'b0, 5'd0, 10'($urandom), 7'd0, 9'(n)};
      end
      expected[7].push_back('{word, 4'hF, 1'b0});
      words.push_back(word);
    end
    expected[7].push_back('{32'(results), 4'hF, 1'b1});

    @(negedge clk);
    sweep_request = 1'b1;
    @(posedge clk iff sweep_grant);
    $display("  sweep granted at cycle %0d", cycle);
    @(negedge clk);
    credits = SWEEP_FIFO_DEPTH;
    while (sent <= results) begin
      if ((credits > 0) && ($urandom_range(99) < push_percent)) begin
        sweep_valid = 1'b1;
        sweep_last = (sent == results);
        sweep_data = (sent == results) ? 32'(results) : words[sent];
        credits = credits - 1;
        sent++;
      end else begin
        sweep_valid = 1'b0;
        sweep_last = 1'b0;
        sweep_data = 32'hFFFFFFFF;
      end
      @(negedge clk);
    end
    // Drop the request once the trailer is pushed, as the hop engine does
    sweep_valid = 1'b0;
    sweep_last = 1'b0;
    sweep_request = 1'b0;
    @(negedge clk iff !sweep_grant);
    if (credits != SWEEP_FIFO_DEPTH) begin
      $display("ERROR: %0d credits back after the sweep, expected %0d", credits, SWEEP_FIFO_DEPTH);
      errors++;
    end
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      @(negedge clk);
      waited++;
      if ((expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size()
           + expected[7].size() == 0) && (frame_ready == '0) && !rx_axis_tvalid) begin
        break;
      end
    end
    if (waited == limit) begin
      $display("ERROR: stream did not drain in %0d cycles", limit);
      errors++;
    end
  endtask

  initial begin
    bit flip;
    int lengths [N_SLICES];
    int index;
    flip = $test$plusargs("flip");

    // Assert the reset with an edge, since the flops reset asynchronously
    #1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    $display("frames from every slice, random tready");
    lengths = '{1, 2, 3, 4};
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < N_SLICES; k++) begin
        frame_t frame;
        frame = random_frame((round == 0) ? lengths[k] : $urandom_range(1, 70));
        queue_frame(k, frame, flip && (round == 3) && (k == 1));
        pending[k].push_back(frame);
      end
    end
    wait_idle(20000);
    if (packet_order.size() < 4 || packet_order[0] != 0 || packet_order[1] != 1
        || packet_order[2] != 2 || packet_order[3] != 3) begin
      $display("ERROR: first round not served in slice order: %p", packet_order);
      errors++;
    end
    $display("  %0d packets", packets_seen);

    $display("sweep of 45 results during a frame of 2047 bytes");
    begin
      frame_t frame;
      frame = random_frame(2047);
      queue_frame(2, frame, 1'b0);
      pending[2].push_back(frame);
    end
    repeat (100) @(negedge clk);
    index = packet_order.size();
    fork
      run_sweep(45, 70);
      begin
        frame_t frame;
        repeat (200) @(negedge clk);
        frame = random_frame(33);
        queue_frame(0, frame, 1'b0);
        pending[0].push_back(frame);
      end
    join
    wait_idle(20000);
    if (packet_order.size() != index + 3 || packet_order[index] != 2 || packet_order[index + 1] != 7
        || packet_order[index + 2] != 0) begin
      $display("ERROR: packets not in the order long frame, sweep, short frame");
      errors++;
    end

    $display("sweep with only a trailer");
    run_sweep(0, 100);
    wait_idle(1000);

    $display("throughput with tready high");
    ready_percent = 100;
    begin
      frame_t frame;
      frame = random_frame(2047);
      queue_frame(1, frame, 1'b0);
      pending[1].push_back(frame);
    end
    wait_idle(5000);
    index = packet_order.size() - 1;
    $display("  %0d beats in %0d cycles", 515, packet_end[index] - packet_start[index] + 1);
    if (packet_end[index] - packet_start[index] + 1 != 515) begin
      $display("ERROR: frame did not stream one beat a cycle");
      errors++;
    end
    run_sweep(100, 100);
    wait_idle(1000);
    index = packet_order.size() - 1;
    $display("  %0d sweep beats in %0d cycles", 101, packet_end[index] - packet_start[index] + 1);
    if (packet_end[index] - packet_start[index] + 1 != 101) begin
      $display("ERROR: sweep did not stream one beat a cycle");
      errors++;
    end

    $display("%0d packets checked", packets_seen);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("ERROR: timeout");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
