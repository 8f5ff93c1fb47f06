// Transmit intake and control with scripted hop engine, allocator and modulator
module tx_path_tb;
  import wisun_pkg::*;

  localparam int N_SLICES      = 4;
  localparam int HOP_LATENCY   = 20;
  localparam int CYCLES_PER_US = 4;
  localparam int SETTLE_US     = 3;
  localparam int WINDOW_US     = 5;
  localparam int MOD_CYCLES    = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // Stimulus and observed signals
  logic        init_done = 1'b0;
  logic [31:0] tx_axis_tdata = '0;
  logic [3:0]  tx_axis_tkeep = '0;
  logic        tx_axis_tlast = 1'b0;
  logic        tx_axis_tvalid = 1'b0;
  logic        tx_axis_tready;
  logic        buf_cs;
  logic        buf_we;
  logic [8:0]  buf_addr;
  logic [31:0] buf_wdata;
  logic        frame_valid;
  logic [31:0] frame_header;
  logic [11:0] frame_length;
  logic        frame_length_error;
  logic        frame_release;
  logic [39:0] now_us = '0;
  bb_config_t  config_bb;
  logic        tx_req_valid;
  logic        tx_req_ready = 1'b0;
  logic [1:0]  tx_req_source;
  logic [8:0]  tx_req_neighbor;
  channel_t    tx_req_channel;
  logic        tx_req_no_cca;
  logic        txr_valid = 1'b0;
  logic [1:0]  txr_status = '0;
  channel_t    txr_channel = '0;
  logic        cca_valid = 1'b0;
  logic        cca_ok = 1'b0;
  logic [2:0]  cca_slice = '0;
  logic [N_SLICES-1:0] cca_busy = '0;
  logic        cca_release;
  logic        mod_start;
  logic [2:0]  mod_rate;
  logic        mod_gfsk;
  logic        mod_fcs32;
  logic [10:0] mod_length;
  logic        mod_done = 1'b0;
  logic        tx_busy;
  logic [3:0]  tx_status_code;
  logic [15:0] tx_count;

  always_comb begin
    config_bb               = '0;
    config_bb.settle_us     = 16'(SETTLE_US);
    config_bb.cca_window_us = 16'(WINDOW_US);
  end

  tx_ingest u_tx_ingest (
    .clk                (clk),
    .rst_n              (rst_n),
    .init_done          (init_done),
    .tx_axis_tdata      (tx_axis_tdata),
    .tx_axis_tkeep      (tx_axis_tkeep),
    .tx_axis_tlast      (tx_axis_tlast),
    .tx_axis_tvalid     (tx_axis_tvalid),
    .tx_axis_tready     (tx_axis_tready),
    .buf_cs             (buf_cs),
    .buf_we             (buf_we),
    .buf_addr           (buf_addr),
    .buf_wdata          (buf_wdata),
    .frame_valid        (frame_valid),
    .frame_header       (frame_header),
    .frame_length       (frame_length),
    .frame_length_error (frame_length_error),
    .frame_release      (frame_release)
  );

  tx_control #(
    .N_SLICES (N_SLICES)
  ) u_tx_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .now_us             (now_us),
    .config_bb          (config_bb),
    .frame_valid        (frame_valid),
    .frame_header       (frame_header),
    .frame_length       (frame_length),
    .frame_length_error (frame_length_error),
    .frame_release      (frame_release),
    .tx_req_valid       (tx_req_valid),
    .tx_req_ready       (tx_req_ready),
    .tx_req_source      (tx_req_source),
    .tx_req_neighbor    (tx_req_neighbor),
    .tx_req_channel     (tx_req_channel),
    .tx_req_no_cca      (tx_req_no_cca),
    .txr_valid          (txr_valid),
    .txr_status         (txr_status),
    .txr_channel        (txr_channel),
    .cca_valid          (cca_valid),
    .cca_ok             (cca_ok),
    .cca_slice          (cca_slice),
    .cca_busy           (cca_busy),
    .cca_release        (cca_release),
    .mod_start          (mod_start),
    .mod_rate           (mod_rate),
    .mod_gfsk           (mod_gfsk),
    .mod_fcs32          (mod_fcs32),
    .mod_length         (mod_length),
    .mod_done           (mod_done),
    .tx_busy            (tx_busy),
    .tx_status_code     (tx_status_code),
    .tx_count           (tx_count)
  );

  // Frame script
  typedef struct {
    string       name;
    int          length;
    logic [1:0]  source;
    logic        no_cca;
    logic        gfsk;
    logic [2:0]  rate;
    logic        fcs32;
    logic [9:0]  channel;
    logic [8:0]  neighbor;
    logic [1:0]  hop_status;
    logic        slice_ok;
    logic [2:0]  slice;
    logic        busy;
    int          gaps;
    logic        slow_ready;
    logic [3:0]  code;
  } frame_t;

  frame_t frames[$];

  function automatic frame_t frame(string name, int length, logic no_cca, logic [1:0] hop_status,
                                   logic slice_ok, logic busy, int gaps, logic [3:0] code);
    frame_t f;
    f.name       = name;
    f.length     = length;
    f.source     = 2'($urandom_range(2));
    f.no_cca     = no_cca;
    f.gfsk       = 1'($urandom);
    f.rate       = 3'($urandom_range(4));
    f.fcs32      = 1'($urandom);
    f.channel    = 10'($urandom);
    f.neighbor   = 9'($urandom);
    f.hop_status = hop_status;
    f.slice_ok   = slice_ok;
    f.slice      = 3'($urandom_range(N_SLICES - 1));
    f.busy       = busy;
    f.gaps       = gaps;
    f.slow_ready = 1'b0;
    f.code       = code;
    return f;
  endfunction

  function automatic logic [31:0] header_of(frame_t f);
    return {5'd0, f.neighbor, f.channel, f.fcs32, f.rate, f.gfsk, f.no_cca, f.source};
  endfunction

  int     errors = 0;
  longint cycle = 0;
  longint release_cycle = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 30) begin
      $display("cycle %0d: %s", cycle, text);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Time base, fast so that the waits stay short
  always @(negedge clk) begin
    if (cycle % CYCLES_PER_US == 0) begin
      now_us <= now_us + 40'd1;
    end
  end

  // Host side: frames back to back, each beat held until tready
  logic [31:0] sent_words[$];
  longint      tlast_cycle[$];
  logic        bursting = 1'b0;

  task automatic send_beat(logic [31:0] data, logic [3:0] keep, logic last, int gaps);
    if (gaps > 0 && $urandom_range(gaps) != 0) begin
      tx_axis_tvalid = 1'b0;
      repeat ($urandom_range(gaps)) @(negedge clk);
    end
    tx_axis_tvalid = 1'b1;
    tx_axis_tdata  = data;
    tx_axis_tkeep  = keep;
    tx_axis_tlast  = last;
    while (!tx_axis_tready) begin
      @(negedge clk);
    end
    if (last) begin
      tlast_cycle.push_back(cycle);
    end
    @(negedge clk);
    tx_axis_tvalid = 1'b0;
  endtask

  task automatic send_frame(frame_t f);
    int words;
    words = (f.length + 3) / 4;
    send_beat(header_of(f), 4'hF, f.length == 0, f.gaps);
    for (int w = 0; w < words; w++) begin
      logic [31:0] data;
      int          bytes;
      data  = $urandom;
      bytes = (w == words - 1) ? f.length - 4 * w : 4;
      if (w < 512) begin
        sent_words.push_back(data);
      end
      send_beat(data, 4'((1 << bytes) - 1), w == words - 1, f.gaps);
    end
  endtask

  // Transmit buffer model
  logic [31:0] buffer[512];
  int          buffer_writes = 0;

  always @(negedge clk) begin
    if (buf_cs && buf_we) begin
      buffer[buf_addr] = buf_wdata;
      buffer_writes++;
    end
    if (buf_cs && !buf_we) begin
      fail("intake read the buffer");
    end
  end

  // Scripted hop engine and allocator
  frame_t current;
  longint accept_cycle = -1;
  longint txr_cycle = -1;
  longint txr_us = 0;
  int     requests = 0;
  logic   txr_pending = 1'b0;

  always @(negedge clk) begin
    txr_valid = 1'b0;
    cca_valid = 1'b0;
    if (txr_pending && cycle == accept_cycle + HOP_LATENCY) begin
      txr_valid   = 1'b1;
      txr_status  = current.hop_status;
      txr_channel = current.channel;
      txr_cycle   = cycle;
      txr_us      = longint'(now_us);
    end
    if (txr_pending && cycle == accept_cycle + HOP_LATENCY + 1) begin
      txr_pending = 1'b0;
      if (current.hop_status == HOP_OK && !current.no_cca) begin
        cca_valid = 1'b1;
        cca_ok    = current.slice_ok;
        cca_slice = current.slice;
        for (int k = 0; k < N_SLICES; k++) begin
          cca_busy[k] = (k == int'(current.slice)) ? current.busy : ~current.busy;
        end
      end
    end
    tx_req_ready = current.slow_ready ? ($urandom_range(3) == 0) : 1'b1;
    if (tx_req_valid && tx_req_ready) begin
      requests++;
      accept_cycle = cycle;
      txr_pending  = 1'b1;
      if (tx_req_source != current.source || tx_req_neighbor != current.neighbor
          || tx_req_channel != current.channel || tx_req_no_cca != current.no_cca) begin
        fail($sformatf("%s: request fields differ from the header", current.name));
      end
    end
  end

  // Scripted modulator
  int     starts = 0;
  int     releases = 0;
  longint start_us = 0;
  longint release_us = 0;

  always @(negedge clk) begin
    if (mod_start) begin
      starts++;
      start_us = longint'(now_us);
      if (mod_rate != current.rate || mod_gfsk != current.gfsk || mod_fcs32 != current.fcs32
          || int'(mod_length) != current.length) begin
        fail($sformatf("%s: modulator settings differ from the header", current.name));
      end
      for (int w = 0; w < (current.length + 3) / 4; w++) begin
        if (buffer[w] !== sent_words[w]) begin
          fail($sformatf("%s: buffer word %0d is %h, sent %h", current.name, w, buffer[w], sent_words[w]));
          break;
        end
      end
      fork
        begin
          repeat (MOD_CYCLES) @(negedge clk);
          mod_done = 1'b1;
          @(negedge clk);
          mod_done = 1'b0;
        end
      join_none
    end
    if (cca_release) begin
      releases++;
      release_us = longint'(now_us);
    end
  end

  // Check one frame's outcome
  task automatic check_frame(frame_t f, int index);
    longint frame_cycle;
    longint request_cycle;
    int     starts_before;
    int     releases_before;
    int     requests_before;
    logic [15:0] count_before;

    starts_before   = starts;
    releases_before = releases;
    requests_before = requests;
    count_before    = tx_count;
    buffer_writes   = 0;

    // frame_valid within 2 cycles of the tlast handshake
    while (!frame_valid) begin
      @(negedge clk);
    end
    frame_cycle = cycle;
    if (tlast_cycle.size() == 0) begin
      fail($sformatf("%s: frame_valid before tlast", f.name));
      return;
    end
    // a frame that ended while the previous one was held starts from the skid after the release
    if (frame_cycle - tlast_cycle[0] > 2 && frame_cycle - release_cycle > 2) begin
      fail($sformatf("%s: frame_valid %0d cycles after tlast", f.name, frame_cycle - tlast_cycle[0]));
    end
    if (int'(frame_length) != f.length && f.length <= 2047) begin
      fail($sformatf("%s: frame_length %0d", f.name, frame_length));
    end
    if (frame_length_error != (f.length == 0 || f.length > 2047)) begin
      fail($sformatf("%s: frame_length_error %0d", f.name, frame_length_error));
    end

    // tx_req_valid in the next cycle unless the length is wrong
    @(negedge clk);
    request_cycle = cycle;
    if (tx_req_valid != !frame_length_error) begin
      fail($sformatf("%s: tx_req_valid %0d in the cycle after frame_valid", f.name, tx_req_valid));
    end

    // outcome
    while (!frame_release) begin
      if (tx_axis_tready) begin
        fail($sformatf("%s: tready high while the frame is held", f.name));
      end
      if (!tx_busy && cycle > frame_cycle) begin
        fail($sformatf("%s: tx_busy low while the frame is held", f.name));
      end
      @(negedge clk);
    end
    release_cycle = cycle;
    @(negedge clk);
    if (tx_status_code != f.code) begin
      fail($sformatf("%s: status %0d, expected %0d", f.name, tx_status_code, f.code));
    end
    if (tx_count != count_before + 16'd1) begin
      fail($sformatf("%s: tx_count %0d after %0d", f.name, tx_count, count_before));
    end
    if ((requests - requests_before) != (f.code == TX_LENGTH ? 0 : 1)) begin
      fail($sformatf("%s: %0d hop requests", f.name, requests - requests_before));
    end
    if ((starts - starts_before) != (f.code == TX_SENT ? 1 : 0)) begin
      fail($sformatf("%s: %0d modulator starts", f.name, starts - starts_before));
    end
    if ((releases - releases_before) != ((f.code == TX_SENT && !f.no_cca) || f.code == TX_BUSY ? 1 : 0)) begin
      fail($sformatf("%s: %0d CCA releases", f.name, releases - releases_before));
    end
    if (f.length > 2047 && buffer_writes > 512) begin
      fail($sformatf("%s: %0d buffer writes", f.name, buffer_writes));
    end

    // waits against the time base and the latency to the synthesizer load
    if (f.code != TX_LENGTH) begin
      if (!f.slow_ready && txr_cycle - tlast_cycle[0] > 23) begin
        fail($sformatf("%s: synthesizer load %0d cycles after tlast", f.name, txr_cycle - tlast_cycle[0]));
      end
      if (!f.slow_ready) begin
        $display("  %s: tlast to frame_valid %0d, to tx_req_valid %0d, to synth_load %0d cycles", f.name,
                 frame_cycle - tlast_cycle[0], request_cycle - tlast_cycle[0], txr_cycle - tlast_cycle[0]);
      end
    end
    if (f.code == TX_SENT && f.no_cca && (start_us - txr_us < SETTLE_US + 1 || start_us - txr_us > SETTLE_US + 2)) begin
      fail($sformatf("%s: modulator started %0d us after the load", f.name, start_us - txr_us));
    end
    if ((f.code == TX_SENT && !f.no_cca) || f.code == TX_BUSY) begin
      if (release_us - txr_us < SETTLE_US + WINDOW_US + 1 || release_us - txr_us > SETTLE_US + WINDOW_US + 2) begin
        fail($sformatf("%s: CCA taken %0d us after the load", f.name, release_us - txr_us));
      end
    end
    void'(tlast_cycle.pop_front());
    for (int w = 0; w < (f.length + 3) / 4 && w < 512; w++) begin
      void'(sent_words.pop_front());
    end
    $display("frame %0d %s: status %0d, count %0d", index, f.name, tx_status_code, tx_count);
  endtask

  initial begin
    frame_t f;

    // Frame list
    frames.push_back(frame("one byte, no CCA", 1, 1'b1, HOP_OK, 1'b1, 1'b0, 0, TX_SENT));
    frames.push_back(frame("2047 bytes, clear", 2047, 1'b0, HOP_OK, 1'b1, 1'b0, 0, TX_SENT));
    frames.push_back(frame("2048 bytes", 2048, 1'b0, HOP_OK, 1'b1, 1'b0, 0, TX_LENGTH));
    frames.push_back(frame("empty", 0, 1'b0, HOP_OK, 1'b1, 1'b0, 0, TX_LENGTH));
    frames.push_back(frame("busy", 9, 1'b0, HOP_OK, 1'b1, 1'b1, 0, TX_BUSY));
    frames.push_back(frame("no slice", 12, 1'b0, HOP_OK, 1'b0, 1'b0, 0, TX_NO_SLICE));
    frames.push_back(frame("invalid neighbor", 7, 1'b0, HOP_INVALID, 1'b1, 1'b0, 0, TX_INVALID));
    frames.push_back(frame("plan off", 3, 1'b1, HOP_PLAN_OFF, 1'b1, 1'b0, 0, TX_PLAN_OFF));
    frames.push_back(frame("gaps, clear", 37, 1'b0, HOP_OK, 1'b1, 1'b0, 3, TX_SENT));
    frames.push_back(frame("2100 bytes", 2100, 1'b1, HOP_OK, 1'b1, 1'b0, 1, TX_LENGTH));
    f = frame("slow hop engine", 64, 1'b0, HOP_OK, 1'b1, 1'b0, 2, TX_SENT);
    f.slow_ready = 1'b1;
    frames.push_back(f);
    frames.push_back(frame("four bytes, no CCA", 4, 1'b1, HOP_OK, 1'b1, 1'b0, 0, TX_SENT));

    // Reset, then the reset walk
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    $display("reset walk");
    tx_axis_tvalid = 1'b1;
    repeat (20) begin
      @(negedge clk);
      if (tx_axis_tready) begin
        fail("tready before init_done");
      end
    end
    if (tx_status_code != TX_NONE || tx_count != 16'd0 || tx_busy) begin
      fail("status after reset");
    end
    tx_axis_tvalid = 1'b0;
    init_done = 1'b1;

    // Frames back to back on the host side, checked one by one
    current = frames[0];
    fork
      begin
        foreach (frames[i]) begin
          send_frame(frames[i]);
        end
      end
      begin
        foreach (frames[i]) begin
          current = frames[i];
          check_frame(frames[i], i);
        end
      end
    join

    repeat (4) @(negedge clk);
    if (!tx_axis_tready || tx_busy) begin
      fail("not ready after the last frame");
    end
    $display("%0d frames, %0d errors", frames.size(), errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #50000000;
    $display("timeout at cycle %0d, state %0d, tready %0d, held %0d", cycle, u_tx_control.state, tx_axis_tready,
             u_tx_ingest.held);
    $display("UNIT FAIL");
    $finish;
  end

endmodule
