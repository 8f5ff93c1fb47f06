// Top-level testbench of wisun_bb
`timescale 1ns / 1ps

module wisun_bb_tb;
  import bench_pkg::*;

  // DUT ports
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

  wisun_bb dut (
    .synth_word     (synth_word),
    .synth_load     (synth_load),
    .dac_i          (dac_i),
    .dac_q          (dac_q),
    .dac_valid      (dac_valid),
    .clk_bb         (clk_bb),
    .rst_bb_n       (rst_bb_n),
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .adc_valid      (adc_valid),
    .tx_axis_tdata  (tx_axis_tdata),
    .tx_axis_tkeep  (tx_axis_tkeep),
    .tx_axis_tlast  (tx_axis_tlast),
    .tx_axis_tvalid (tx_axis_tvalid),
    .tx_axis_tready (tx_axis_tready),
    .rx_axis_tdata  (rx_axis_tdata),
    .rx_axis_tkeep  (rx_axis_tkeep),
    .rx_axis_tlast  (rx_axis_tlast),
    .rx_axis_tid    (rx_axis_tid),
    .rx_axis_tvalid (rx_axis_tvalid),
    .rx_axis_tready (rx_axis_tready),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------
  // Run options and reporting

  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         ring_period_ns;
  int          errors;
  longint      watchdog_ns;

  function automatic void fail(string msg);
    errors++;
    $display("[cycle %0d] BENCH FAIL %s", bb_cycle, msg);
    if (errors >= 25) begin
      $display("BENCH FAIL stopping after %0d mismatches", errors);
      $error("bench stopped");
      $finish;
    end
  endfunction

  function automatic void note(string msg);
    $display("[cycle %0d] %s: %s", bb_cycle, test_name, msg);
  endfunction

  // ------------------------------------------------------------------
  // Clocks and cycle counters

  longint bb_cycle;
  longint ring_cycle;
  longint bb_release_cycle;
  longint bb_reset_cycles;
  longint ring_reset_cycles;
  int     ring_resets;

  always @(posedge clk_bb) begin
    bb_cycle <= bb_cycle + 1;
    bb_reset_cycles <= rst_bb_n ? 0 : bb_reset_cycles + 1;
  end

  always @(posedge clk_ring) begin
    ring_cycle <= ring_cycle + 1;
    ring_reset_cycles <= rst_ring_n ? 0 : ring_reset_cycles + 1;
  end

  always @(negedge rst_ring_n) ring_resets++;

  longint ring_release_cycle;

  always @(posedge rst_ring_n) ring_release_cycle = ring_cycle;

  // Estimate the time base from the cycles since the baseband reset, which
  // leaves the two synchronizer stages and one register of uncertainty
  function automatic real now_est(longint cycle);
    return real'(cycle - bb_release_cycle - 3) / real'(CYCLES_PER_US);
  endfunction

  // Rising edges of clk_bb as simulated, for waits that sleep
  realtime bb_first_edge;
  realtime bb_period_sim;

  initial begin
    bb_period_sim = 0.0;
    @(posedge clk_bb) bb_first_edge = $realtime;
    @(posedge clk_bb) bb_period_sim = $realtime - bb_first_edge;
  end

  // Wait for the n-th rising edge of clk_bb. A long wait sleeps until half a period before that edge,
  // because a process woken at every edge costs simulation time.
  task automatic wait_bb(int n);
    longint  last;
    realtime target;
    if (n > 4 && bb_period_sim > 0.0) begin
      last = longint'($floor(($realtime - bb_first_edge) / bb_period_sim + 1.0e-6));
      target = bb_first_edge + real'(last + n) * bb_period_sim;
      #(target - $realtime - bb_period_sim / 2.0);
      @(posedge clk_bb);
    end else begin
      repeat (n) @(posedge clk_bb);
    end
  endtask

  task automatic wait_us(real us);
    wait_bb(int'(us * CYCLES_PER_US));
  endtask

  task automatic wait_ring(int n);
    repeat (n) @(posedge clk_ring);
  endtask

  // ------------------------------------------------------------------
  // Reference state of the hop computation

  plan_t      plans[4];
  bit [255:0] plan_mask[4];
  bit [7:0]   list_mem[512];
  nbr_t       nbrs[512];
  bit [63:0]  own_eui;
  bit [15:0]  own_bsi;
  int         bc_plan;
  int         uc_plan;
  bit [15:0]  tx_lead;
  bit [15:0]  sfd_value;
  int         rx_rate;
  int         tx_preamble_bytes;
  int         settle_us;
  int         cca_window_us;
  int         tx_deviation;
  int         energy_windows[2] = '{2, 8};

  function automatic hop_t hop_channel(int p, bit [31:0] hash);
    hop_t h;
    int unsigned c0;
    h.plan = 2'(p);
    h.number = 0;
    if (!plans[p].enable || plans[p].count == 0) begin
      h.status = HOP_PLAN_OFF;
      return h;
    end
    h.status = HOP_OK;
    c0 = hash % plans[p].count;
    if (plans[p].allowed != 0 && plan_mask[p][c0])
      h.number = list_mem[(plans[p].list_base + hash % plans[p].allowed) % 512];
    else
      h.number = 8'(c0);
    return h;
  endfunction

  function automatic hop_t hop_neighbor(nbr_t n, bit [39:0] now);
    hop_t h;
    if (!n.valid || n.dwell == 0) begin
      h.status = HOP_INVALID;
      h.plan = n.plan;
      h.number = 0;
      return h;
    end
    return hop_channel(n.plan, uc_hash(nbr_slot(n, now), n.eui));
  endfunction

  function automatic bit [15:0] synth_ref(hop_t h);
    return plans[h.plan].synth_base + 16'(h.number) * plans[h.plan].synth_step;
  endfunction

  function automatic bit [23:0] nco_word(real hz);
    return 24'(longint'($floor(hz * 16777216.0 / 30.0e6 + 0.5)));
  endfunction

  function automatic string chan_str(bit [1:0] plan, bit [7:0] number);
    return $sformatf("%0d/%0d", plan, number);
  endfunction

  // ------------------------------------------------------------------
  // Register ring host

  bit [7:0]  ring_rx[8];
  int        ring_rx_count;
  int        ring_packets;
  bit [7:0]  ring_rsp[8];
  longint    ring_rsp_cycle;
  longint    ring_req_last_cycle;
  int        ring_latency_max;

  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid is not low during the ring reset");
      ring_rx_count = 0;
    end else if (ring_out_valid === 1'b1) begin
      if (ring_rx_count == 0) ring_rsp_cycle = ring_cycle;
      ring_rx[ring_rx_count] = ring_out_data;
      ring_rx_count++;
      if (ring_rx_count == 8) begin
        ring_rsp = ring_rx;
        ring_rx_count = 0;
        ring_packets++;
      end
    end else begin
      if (ring_out_valid !== 1'b0 && ring_reset_cycles == 0 && ring_cycle > 40)
        fail("ring_out_valid is unknown");
      if (ring_rx_count != 0) begin
        fail($sformatf("ring packet of %0d bytes", ring_rx_count));
        ring_rx_count = 0;
      end
    end
  end

  // Send one packet, stopping if the ring reset cuts it. Bytes change on the falling edge, so
  // that simulators agree on what the rising edge samples.
  task automatic ring_send(bit [7:0] bytes[8], bit immediate);
    for (int i = 0; i < 8; i++) begin
      if (!(i == 0 && immediate)) @(negedge clk_ring);
      if (!rst_ring_n) break;
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[i];
      ring_req_last_cycle = ring_cycle;
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  // One request and its response; status -1 when a ring reset lost it. Requests queue for a
  // single server process in arrival order, which also keeps the simulator from copying the
  // server into every caller.
  typedef struct {
    bit        write;
    bit [15:0] addr;
    bit [31:0] wdata;
    bit [7:0]  hops;
    bit        immediate;
    int        resets;
  } ring_req_t;

  ring_req_t ring_reqs[$];
  int        ring_issued;
  int        ring_completed;
  bit [31:0] ring_result_data[int];
  int        ring_result_status[int];
  event      srv_kick;
  bit        srv_immediate;
  int        srv_resets;

  task automatic ring_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                             output bit [31:0] rdata, output int status, input bit [7:0] hops = 0,
                             input bit immediate = 0);
    int ticket;
    ticket = ring_issued;
    ring_issued++;
    ring_reqs.push_back('{write, addr, wdata, hops, immediate, ring_resets});
    -> srv_kick;
    while (ring_completed <= ticket) @(negedge clk_ring);
    rdata = ring_result_data[ticket];
    status = ring_result_status[ticket];
    ring_result_data.delete(ticket);
    ring_result_status.delete(ticket);
  endtask

  initial begin
    ring_req_t r;
    bit [31:0] rdata;
    int        status;
    ring_issued = 0;
    ring_completed = 0;
    forever begin
      while (ring_reqs.size() == 0) @(srv_kick);
      r = ring_reqs.pop_front();
      srv_immediate = r.immediate;
      srv_resets = r.resets;
      ring_serve(r.write, r.addr, r.wdata, rdata, status, r.hops);
      ring_result_data[ring_completed] = rdata;
      ring_result_status[ring_completed] = status;
      ring_completed++;
    end
  end

  task automatic ring_serve(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output int status, input bit [7:0] hops);
    bit [7:0] bytes[8];
    int       count_before;
    int       resets_before;
    int       limit;
    int       waited;
    longint   latency;
    bit       immediate;

    bytes = '{hops, {7'd0, write}, addr[15:8], addr[7:0],
              wdata[31:24], wdata[23:16], wdata[15:8], wdata[7:0]};
    count_before = ring_packets;
    resets_before = srv_resets;
    immediate = srv_immediate;
    ring_send(bytes, immediate);
    srv_immediate = 0;
    limit = (addr >= 16'h0180 && addr <= 16'h0190) ? 160 : 40;
    waited = 0;
    // A ring reset loses the response, so stop waiting once it is seen
    while (ring_packets == count_before && waited < 400 && ring_resets == resets_before) begin
      @(negedge clk_ring);
      waited++;
    end
    rdata = 32'd0;
    status = -1;
    if (ring_packets == count_before) begin
      if (ring_resets == resets_before && !immediate)
        fail($sformatf("no ring response to %s of 0x%04h", write ? "write" : "read", addr));
      return;
    end
    latency = ring_rsp_cycle - ring_req_last_cycle;
    if (latency > ring_latency_max) ring_latency_max = int'(latency);
    status = int'(ring_rsp[1][6:4]);
    rdata = {ring_rsp[4], ring_rsp[5], ring_rsp[6], ring_rsp[7]};
    if (hops != 0) begin
      // A forwarded request comes back as it was sent, one hop fewer
      if (ring_rsp[0] != hops - 1 || ring_rsp[1] != bytes[1] ||
          {ring_rsp[2], ring_rsp[3]} != addr || rdata != wdata)
        fail($sformatf("forwarded request 0x%016h, sent with hop count %0d",
                       {ring_rsp[0], ring_rsp[1], ring_rsp[2], ring_rsp[3], rdata}, hops));
      if (latency != -6 && latency != -5)
        fail($sformatf("forwarded packet starts %0d cycles after the request's last byte", latency));
    end else begin
      if (ring_rsp[0] != 8'd0 || ring_rsp[1][7] != 1'b1 || ring_rsp[1][0] != write ||
          ring_rsp[1][3:1] != 3'd0 || {ring_rsp[2], ring_rsp[3]} != addr)
        fail($sformatf("malformed ring response %02h %02h %02h %02h to 0x%04h",
                       ring_rsp[0], ring_rsp[1], ring_rsp[2], ring_rsp[3], addr));
      if (write && status == ST_OK && rdata != wdata)
        fail($sformatf("write response to 0x%04h carries 0x%08h, not 0x%08h", addr, rdata, wdata));
      if (latency > limit)
        fail($sformatf("ring response to 0x%04h after %0d clk_ring cycles, bound %0d",
                       addr, latency, limit));
    end
  endtask

  task automatic reg_write(bit [15:0] addr, bit [31:0] data, int expect_status = ST_OK);
    bit [31:0] rdata;
    int status;
    ring_access(1'b1, addr, data, rdata, status);
    if (status != expect_status)
      fail($sformatf("write of 0x%04h ended with status %0d, expected %0d", addr, status, expect_status));
  endtask

  task automatic reg_read(input bit [15:0] addr, output bit [31:0] data, input int expect_status = ST_OK);
    int status;
    ring_access(1'b0, addr, 32'd0, data, status);
    if (status != expect_status)
      fail($sformatf("read of 0x%04h ended with status %0d, expected %0d", addr, status, expect_status));
  endtask

  // Read a register again when a ring reset cuts the access, for the transmit sequence, which must see
  // its frame through ring resets. A request waits until the node takes packets after its reset.
  task automatic reg_read_through(input bit [15:0] addr, output bit [31:0] data);
    int status;
    do begin
      while (!rst_ring_n || ring_cycle - ring_release_cycle < 4) @(negedge clk_ring);
      ring_access(1'b0, addr, 32'd0, data, status);
    end while (status == -1);
    if (status != ST_OK)
      fail($sformatf("read of 0x%04h ended with status %0d, expected %0d", addr, status, ST_OK));
  endtask

  task automatic reg_expect(bit [15:0] addr, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != value)
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, addr, data, value, mask));
  endtask

  // ------------------------------------------------------------------
  // Register access

  bit [31:0] nbr_hold[5];
  bit        nbr_hold_known[5];

  always @(negedge rst_bb_n) nbr_hold_known = '{default: 0};

  task automatic reg_write_all(bit [47:0] writes[$]);
    foreach (writes[k]) reg_write(writes[k][47:32], writes[k][31:0]);
  endtask

  function automatic void plan_writes(int p, ref bit [47:0] writes[$], input bit disabled = 0);
    bit [15:0] base;
    base = A_PLAN + 16'(8 * p);
    if (!disabled || !plans[p].enable)
      writes.push_back({base + 16'd0, 1'b0, 6'd0, 9'(plans[p].allowed), 7'd0, 9'(plans[p].count)});
    writes.push_back({base + 16'd1, recip(plans[p].count)});
    writes.push_back({base + 16'd2, recip(plans[p].allowed)});
    writes.push_back({base + 16'd3, 23'd0, 9'(plans[p].list_base)});
    writes.push_back({base + 16'd4, plans[p].synth_step, plans[p].synth_base});
    writes.push_back({base + 16'd5, 8'd0, plans[p].nco_base});
    writes.push_back({base + 16'd6, 8'd0, plans[p].nco_step});
    if (plans[p].enable)
      writes.push_back({base + 16'd0, 1'b1, 6'd0, 9'(plans[p].allowed), 7'd0, 9'(plans[p].count)});
  endfunction

  task automatic write_plan(int p);
    bit [47:0] writes[$];
    plan_writes(p, writes);
    reg_write_all(writes);
  endtask

  task automatic set_plan_enable(int p, bit enable);
    plans[p].enable = enable;
    reg_write(A_PLAN + 16'(8 * p), {enable, 6'd0, 9'(plans[p].allowed), 7'd0, 9'(plans[p].count)});
  endtask

  task automatic write_mask_word(int p, int w);
    bit [63:0] word;
    word = plan_mask[p][64 * w +: 64];
    reg_write(A_PLAN_DATA_LO, word[31:0]);
    reg_write(A_PLAN_DATA_HI, word[63:32]);
    reg_write(A_PLAN_CMD, 32'h0001_0000 | 32'(4 * p + w));
  endtask

  task automatic write_list_word(int w);
    bit [63:0] word;
    for (int e = 0; e < 8; e++) word[8 * e +: 8] = list_mem[8 * w + e];
    reg_write(A_PLAN_DATA_LO, word[31:0]);
    reg_write(A_PLAN_DATA_HI, word[63:32]);
    reg_write(A_PLAN_CMD, 32'h0001_0100 | 32'(w));
  endtask

  task automatic write_plan_memories(int p);
    int first;
    for (int w = 0; w < 4; w++) write_mask_word(p, w);
    if (plans[p].allowed != 0) begin
      first = plans[p].list_base / 8;
      for (int k = 0; k <= (int'(plans[p].allowed) + 7) / 8; k++) write_list_word((first + k) % 64);
    end
  endtask

  task automatic write_nbr(int index, nbr_t n);
    bit [31:0] bank;
    for (int b = 0; b < 5; b++) begin
      bank = nbr_bank(n, b);
      if (!nbr_hold_known[b] || nbr_hold[b] != bank) begin
        reg_write(A_NBR_DATA + 16'(b), bank);
        nbr_hold[b] = bank;
        nbr_hold_known[b] = 1;
      end
    end
    reg_write(A_NBR_CMD, 32'h0001_0000 | 32'(index));
    nbrs[index] = n;
  endtask

  task automatic read_nbr(input int index, output nbr_t n);
    bit [31:0] b[5];
    reg_write(A_NBR_CMD, 32'(index));
    for (int k = 0; k < 5; k++) begin
      reg_read(A_NBR_DATA + 16'(k), b[k]);
      nbr_hold[k] = b[k];
      nbr_hold_known[k] = 1;
    end
    n = nbr_unpack(b[0], b[1], b[2], b[3], b[4]);
  endtask

  task automatic read_time(output bit [39:0] t);
    bit [31:0] lo, hi;
    reg_read(A_TIME_LO, lo);
    reg_read(A_TIME_HI, hi);
    t = {hi[7:0], lo};
  endtask

  // The time base against the cycles since the reset release
  task automatic check_time();
    bit [39:0] t;
    real       earliest;
    real       latest;
    earliest = now_est(bb_cycle);
    read_time(t);
    latest = now_est(bb_cycle);
    if (real'(t) < earliest - 1.0 || real'(t) > latest + 1.0)
      fail($sformatf("time base reads %0d us between %0.1f and %0.1f us after the reset", t, earliest, latest));
  endtask

  task automatic read_slots(output bit [15:0] uc, output bit [15:0] bc);
    bit [31:0] d;
    reg_read(A_SLOTS, d);
    uc = d[15:0];
    bc = d[31:16];
  endtask

  task automatic read_slice(input int k, output bit [31:0] d);
    reg_read(A_SLICE_STATE + 16'(k), d);
  endtask

  task automatic wait_ready(int timeout_us = 20);
    bit [31:0] d;
    int tries;
    tries = 0;
    do begin
      reg_read(A_STATUS, d);
      tries++;
    end while (!d[0] && tries < timeout_us);
    if (!d[0]) fail("STATUS.ready stays low");
  endtask

  // ------------------------------------------------------------------
  // Transmit stream master

  bit tx_gap_random;

  always @(negedge rst_bb_n) begin
    tx_axis_tvalid = 1'b0;
    tx_axis_tlast  = 1'b0;
  end

  task automatic axis_send(input bit [31:0] header, input byte unsigned psdu[$], input int stop_after,
                           output longint tlast_cycle, output bit aborted, input bit immediate = 0);
    bit [31:0] beats[$];
    bit [3:0]  keep_last;
    int        n;
    int        rest;
    beats.push_back(header);
    for (int i = 0; i < psdu.size(); i += 4) begin
      bit [31:0] w;
      w = 32'd0;
      for (int j = 0; j < 4; j++) if (i + j < psdu.size()) w[8 * j +: 8] = psdu[i + j];
      beats.push_back(w);
    end
    rest = psdu.size() % 4;
    keep_last = (psdu.size() == 0 || rest == 0) ? 4'hF : 4'((1 << rest) - 1);
    n = beats.size();
    aborted = 0;
    tlast_cycle = -1;
    // Drive and sample on the falling edge: tready then holds the value that the next rising
    // edge takes, and simulators agree on it
    for (int k = 0; k < n; k++) begin
      if (!(k == 0 && immediate)) @(negedge clk_bb);
      if (k == stop_after) begin
        // Leave the frame open so that a reset finds it partly sent
        tx_axis_tvalid = 1'b0;
        aborted = 1;
        return;
      end
      while (tx_gap_random && $urandom_range(3) == 0) begin
        tx_axis_tvalid = 1'b0;
        @(negedge clk_bb);
      end
      tx_axis_tvalid = 1'b1;
      tx_axis_tdata  = beats[k];
      tx_axis_tkeep  = (k == n - 1) ? keep_last : 4'hF;
      tx_axis_tlast  = (k == n - 1);
      while (tx_axis_tready !== 1'b1 || !rst_bb_n) begin
        @(negedge clk_bb);
        if (!rst_bb_n) begin
          tx_axis_tvalid = 1'b0;
          aborted = 1;
          return;
        end
      end
      if (k == n - 1) tlast_cycle = bb_cycle;
    end
    @(negedge clk_bb);
    tx_axis_tvalid = 1'b0;
    tx_axis_tlast  = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Synthesizer, converter and reset monitors

  typedef struct {
    longint    cycle;
    bit [15:0] word;
  } synth_event_t;

  synth_event_t synth_q[$];
  longint       bb_release_edge;

  always @(posedge clk_bb) begin
    if (!rst_bb_n) begin
      if (bb_reset_cycles >= 1) begin
        if (tx_axis_tready !== 1'b0) fail("tx_axis_tready is not low during the baseband reset");
        if (rx_axis_tvalid !== 1'b0) fail("rx_axis_tvalid is not low during the baseband reset");
        if (synth_load !== 1'b0) fail("synth_load is not low during the baseband reset");
        if (dac_valid !== 1'b0) fail("dac_valid is not low during the baseband reset");
      end
    end else begin
      if (bb_cycle - bb_release_cycle <= 512 && tx_axis_tready === 1'b1)
        fail($sformatf("tx_axis_tready high %0d cycles after the reset release, before the walk ends",
                       bb_cycle - bb_release_cycle));
      if (synth_load === 1'b1) synth_q.push_back('{bb_cycle, synth_word});
      else if (synth_load !== 1'b0 && bb_cycle - bb_release_cycle > 4) fail("synth_load is unknown");
    end
  end

  // ------------------------------------------------------------------
  // Output rules while a qualifier is low

  bit [15:0] held_synth_word;
  bit [23:0] held_dac;
  bit [39:0] held_rx;
  longint    dac_sample_cycle;
  bit        bb_outputs_judged;
  bit [7:0]  ring_in_past[2];
  bit        ring_outputs_judged;

  // Outputs of the clk_bb domain, from the first reset on
  always @(posedge clk_bb) begin
    if (!rst_bb_n) begin
      if (bb_reset_cycles >= 1) begin
        bb_outputs_judged = 1;
        if ({synth_word, synth_load, dac_i, dac_q, dac_valid, tx_axis_tready, rx_axis_tdata, rx_axis_tkeep,
             rx_axis_tlast, rx_axis_tid, rx_axis_tvalid} !== '0)
          fail("a clk_bb output is not 0 during the baseband reset");
      end
      dac_sample_cycle = -1000;
    end else if (bb_outputs_judged) begin
      if (synth_load !== 1'b1 && synth_word !== held_synth_word)
        fail($sformatf("synth_word moved from 0x%04h to 0x%04h without synth_load", held_synth_word, synth_word));
      if (dac_valid !== 1'b1 && {dac_i, dac_q} !== (bb_cycle - dac_sample_cycle < 4 ? held_dac : 24'd0))
        fail($sformatf("dac_i, dac_q 0x%03h, 0x%03h without dac_valid, %0d cycles after the last sample",
                       dac_i, dac_q, bb_cycle - dac_sample_cycle));
      if (rx_axis_tvalid !== 1'b1 && {rx_axis_tdata, rx_axis_tkeep, rx_axis_tlast, rx_axis_tid} !== held_rx)
        fail($sformatf("rx_axis beat moved from 0x%010h to 0x%010h without tvalid", held_rx,
                       {rx_axis_tdata, rx_axis_tkeep, rx_axis_tlast, rx_axis_tid}));
    end
    held_synth_word = synth_word;
    held_rx = {rx_axis_tdata, rx_axis_tkeep, rx_axis_tlast, rx_axis_tid};
    if (dac_valid === 1'b1) begin
      held_dac = {dac_i, dac_q};
      dac_sample_cycle = bb_cycle;
    end
  end

  // Ring output, which repeats the input byte of two cycles before while it is not valid. The node
  // sends 0xFF after the hop count 0 of a request that it takes.
  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      if (ring_reset_cycles >= 1) begin
        ring_outputs_judged = 1;
        if ({ring_out_data, ring_out_valid} !== '0) fail("a ring output is not 0 during the ring reset");
      end
    end else if (ring_outputs_judged && ring_out_valid !== 1'b1) begin
      if (ring_out_data !== ring_in_past[1] &&
          !(ring_in_past[1] == 8'h00 && ring_out_data === 8'hFF && !ring_in_past[0][7]))
        fail($sformatf("ring_out_data 0x%02h without ring_out_valid, input two cycles before 0x%02h",
                       ring_out_data, ring_in_past[1]));
    end
    ring_in_past[1] = ring_in_past[0];
    ring_in_past[0] = ring_in_data;
  end

  // Radio frames on the converter input
  class rf_frame;
    real          freq_hz;
    real          dev_hz;
    real          amp;
    int           spb;
    int           ppm;
    longint       bit_span;
    int           step_first;
    int           step_every;
    longint       step_span;
    longint       elapsed;
    bit           bits[$];
    int           pos;
    bit [31:0]    phase;
    bit [31:0]    step_one;
    bit [31:0]    step_zero;
    bit [1:0]     plan;
    bit [7:0]     number;
    bit [15:0]    phr;
    byte unsigned psdu[$];
    int           sfd_end_bit;
    longint       start_cycle;
    longint       sfd_end_cycle;
    longint       end_cycle;
    int           want;
    bit           done;
    int           received;
    int           slice;
    bit [15:0]    energy;
    bit [39:0]    rx_time;
  endclass

  rf_frame   rf_active[$];
  rf_frame   rf_log[$];
  int        adc_count;
  real       cos_table[4096];
  bit [31:0] adc_noise;
  bit        adc_noise_on;
  real       awgn_rms = 0.0;
  bit [63:0] awgn_state = 64'h9E37_79B9_7F4A_7C15;

  // Draw a uniform number in (0, 1] from a 64-bit xorshift generator
  function automatic real awgn_uniform();
    awgn_state ^= awgn_state << 13;
    awgn_state ^= awgn_state >> 7;
    awgn_state ^= awgn_state << 17;
    return (real'(awgn_state[63:11]) + 1.0) / 9007199254740992.0;
  endfunction

  // Gaussian noise of unit variance in I and in Q, by Box-Muller
  function automatic void awgn_pair(output real ni, output real nq);
    real radius;
    real angle;
    radius = $sqrt(-2.0 * $ln(awgn_uniform()));
    angle = 2.0 * 3.14159265358979 * awgn_uniform();
    ni = radius * $cos(angle);
    nq = radius * $sin(angle);
  endfunction

  // Length of the bit at pos in millionths of a sample, with the symbol-timing steps
  function automatic longint bit_length(rf_frame f);
    if (f.step_every > 0 && f.pos >= f.step_first && (f.pos - f.step_first) % f.step_every == 0)
      return f.bit_span + f.step_span;
    return f.bit_span;
  endfunction

  function automatic void build_cos_table();
    foreach (cos_table[k]) cos_table[k] = $cos(2.0 * 3.14159265358979 * real'(k) / 4096.0);
  endfunction

  // Phase step per converter sample of a carrier, 2^32 = a full turn
  function automatic bit [31:0] phase_step(real hz);
    return 32'(longint'($floor(hz / 30.0e6 * 4294967296.0 + 0.5)));
  endfunction

  // Samples come from a cosine table on a 32-bit phase. While a signal is on the air the inputs
  // carry noise between samples, which the block must ignore while adc_valid is low.
  always @(posedge clk_bb) begin
    real si, sq;
    real ni, nq;
    int  vi, vq;
    adc_count = (adc_count + 1) % 4;
    if (adc_count == 0) begin
      si = 0.0;
      sq = 0.0;
      foreach (rf_active[k]) begin
        rf_frame f;
        longint  over;
        f = rf_active[k];
        f.elapsed += 1_000_000;
        over = f.elapsed - bit_length(f);
        f.phase += f.bits[f.pos] ? f.step_one : f.step_zero;

        // Give the part of the sample past a bit edge the next bit's frequency
        if (over > 0 && f.pos + 1 < f.bits.size() && f.bits[f.pos + 1] != f.bits[f.pos]) begin
          bit [31:0] part;
          part = 32'((longint'(f.step_one - f.step_zero) * over) / 1_000_000);
          f.phase += f.bits[f.pos + 1] ? part : -part;
        end
        si += f.amp * cos_table[f.phase[31:20]];
        sq += f.amp * cos_table[12'(f.phase[31:20] - 12'd1024)];
        if (over >= 0) begin
          f.elapsed = over;
          f.pos++;
          if (f.pos == f.sfd_end_bit) f.sfd_end_cycle = bb_cycle;
          if (f.pos == f.bits.size()) begin
            f.done = 1;
            f.end_cycle = bb_cycle;
          end
        end
      end
      for (int k = rf_active.size() - 1; k >= 0; k--) if (rf_active[k].done) rf_active.delete(k);
      if (awgn_rms > 0.0) begin
        awgn_pair(ni, nq);
        si += awgn_rms * ni;
        sq += awgn_rms * nq;
      end
      vi = int'($floor(si + 0.5));
      vq = int'($floor(sq + 0.5));
      if (vi > 2047) vi = 2047;
      if (vi < -2048) vi = -2048;
      if (vq > 2047) vq = 2047;
      if (vq < -2048) vq = -2048;
      adc_i <= 12'(vi);
      adc_q <= 12'(vq);
      adc_valid <= 1'b1;
    end else begin
      if (adc_noise_on && rf_active.size() != 0) begin
        adc_noise = adc_noise ^ (adc_noise << 13);
        adc_noise = adc_noise ^ (adc_noise >> 17);
        adc_noise = adc_noise ^ (adc_noise << 5);
        adc_i <= adc_noise[11:0];
        adc_q <= adc_noise[27:16];
      end
      adc_valid <= 1'b0;
    end
  end

  function automatic void push_bits(ref bit bits[$], input bit [31:0] value, input int n, input bit lsb_first);
    for (int i = 0; i < n; i++) bits.push_back(lsb_first ? value[i] : value[n - 1 - i]);
  endfunction

  // Start a frame: preamble, SFD, PHR and PSDU; want 1 = must be received, 0 = must not, 2 = either.
  // A bit-rate offset of ppm stretches every bit to (1 + ppm / 1e6) nominal bit periods, while the
  // carrier and the sample clock stay exact. A symbol-timing step lengthens bit step_first and every
  // step_every-th bit after it by step_samples converter samples (shortens them when negative).
  function automatic rf_frame rf_send(bit [1:0] plan, bit [7:0] number, int rate, int pre_bits,
                                      byte unsigned psdu[$], int want, int length = -1,
                                      bit fcs32 = 0, real amp = 400.0, int ppm = 0,
                                      int step_first = 0, int step_every = 0, int step_samples = 0);
    rf_frame f;
    f = new;
    f.plan = plan;
    f.number = number;
    f.freq_hz = nco_hz(plans[plan], number);
    f.dev_hz = real'(rate_kbps(rate)) * 250.0;
    f.step_one = phase_step(f.freq_hz + f.dev_hz);
    f.step_zero = phase_step(f.freq_hz - f.dev_hz);
    f.amp = amp;
    f.spb = samples_per_bit(rate);
    f.ppm = ppm;

    // Count the bit period in millionths of a sample
    f.bit_span = longint'(f.spb) * (1_000_000 + ppm);
    f.step_first = step_first;
    f.step_every = step_every;
    f.step_span = longint'(step_samples) * 1_000_000;
    f.psdu = psdu;
    f.phr = {3'd0, fcs32, 1'b0, 11'(length >= 0 ? length : psdu.size())};
    for (int i = 0; i < pre_bits; i++) f.bits.push_back(~i[0]);
    push_bits(f.bits, 32'(sfd_value), 16, 0);
    f.sfd_end_bit = f.bits.size();
    push_bits(f.bits, 32'(f.phr), 16, 0);
    foreach (psdu[i]) push_bits(f.bits, 32'(psdu[i]), 8, 1);
    f.want = want;
    f.slice = -1;
    f.start_cycle = bb_cycle;
    rf_active.push_back(f);
    rf_log.push_back(f);
    return f;
  endfunction

  // A strong signal with random bits and no preamble, to make a channel busy
  function automatic rf_frame rf_carrier(bit [1:0] plan, bit [7:0] number, int nbits, real amp = 400.0);
    rf_frame f;
    f = new;
    f.plan = plan;
    f.number = number;
    f.freq_hz = nco_hz(plans[plan], number);
    f.dev_hz = 75.0e3;
    f.step_one = phase_step(f.freq_hz + f.dev_hz);
    f.step_zero = phase_step(f.freq_hz - f.dev_hz);
    f.amp = amp;
    f.spb = samples_per_bit(4);
    f.bit_span = longint'(f.spb) * 1_000_000;
    for (int i = 0; i < nbits; i++) f.bits.push_back(1'($urandom_range(1)));
    f.sfd_end_bit = -1;
    f.want = 0;
    f.start_cycle = bb_cycle;
    rf_active.push_back(f);
    return f;
  endfunction

  // Wait for the end of a frame. Sleep through most of it first, short by more than a rate offset can
  // stretch it, and then look at each edge.
  task automatic rf_wait(rf_frame f);
    longint rest;
    rest = longint'(f.bits.size() - f.pos) * longint'(f.spb) * 4;
    if (!f.done && rest > 64) wait_bb(int'(rest - rest / 1000 - 32));
    while (!f.done) @(posedge clk_bb);
  endtask

  function automatic void random_psdu(ref byte unsigned psdu[$], input int n);
    psdu.delete();
    for (int i = 0; i < n; i++) psdu.push_back(8'($urandom));
  endfunction

  // Put the SFD's bit pattern into the PSDU at byte at, which the framer must take as data
  function automatic void embed_sfd(ref byte unsigned psdu[$], input int at);
    bit [7:0] first;
    bit [7:0] second;
    for (int j = 0; j < 8; j++) begin
      first[j] = sfd_value[15 - j];
      second[j] = sfd_value[7 - j];
    end
    psdu[at] = first;
    psdu[at + 1] = second;
  endfunction

  // Transmitted frames from the converter output
  class dac_capture;
    real    fm[$];
    real    magnitude[$];
    longint first_cycle;
    longint last_cycle;
  endclass

  dac_capture dac_frames[$];
  dac_capture dac_cur;
  real        dac_prev_i;
  real        dac_prev_q;
  longint     dac_prev_cycle;

  always @(posedge clk_bb) begin
    real ci, cq;
    if (!rst_bb_n) begin
      dac_cur = null;
    end else if (dac_valid === 1'b1) begin
      ci = real'($signed(dac_i));
      cq = real'($signed(dac_q));
      if (dac_cur == null) begin
        dac_cur = new;
        dac_cur.first_cycle = bb_cycle;
      end else begin
        if (bb_cycle - dac_prev_cycle != 4)
          fail($sformatf("dac_valid after %0d cycles, not 4", bb_cycle - dac_prev_cycle));
        dac_cur.fm.push_back($atan2(cq * dac_prev_i - ci * dac_prev_q, ci * dac_prev_i + cq * dac_prev_q));
      end
      dac_cur.magnitude.push_back($sqrt(ci * ci + cq * cq));
      dac_prev_i = ci;
      dac_prev_q = cq;
      dac_prev_cycle = bb_cycle;
    end else if (dac_cur != null && bb_cycle - dac_prev_cycle > 64) begin
      dac_cur.last_cycle = dac_prev_cycle;
      dac_frames.push_back(dac_cur);
      dac_cur = null;
    end
  end

  // Slice the discriminator output into bits at the best symbol phase
  function automatic void fm_slice(dac_capture c, int spb, ref bit bits[$]);
    int  best_offset;
    real best;
    int  probe;
    int  step;
    bits.delete();
    probe = c.fm.size() / spb - 1;
    if (probe > 32) probe = 32;
    if (probe < 1) return;
    best = -1.0;
    best_offset = 0;
    step = spb >= 20 ? spb / 20 : 1;
    for (int off = 0; off < spb; off += step) begin
      real metric;
      metric = 0.0;
      for (int k = 0; k < probe; k++) begin
        real s;
        s = 0.0;
        for (int n = off + k * spb; n < off + (k + 1) * spb; n++) s += c.fm[n];
        metric += s < 0.0 ? -s : s;
      end
      if (metric > best) begin
        best = metric;
        best_offset = off;
      end
    end
    // The last bit may be short by the offset and the first sample, which has no phase step
    for (int k = 0; best_offset + k * spb + spb / 2 <= c.fm.size(); k++) begin
      real s;
      s = 0.0;
      for (int n = best_offset + k * spb; n < best_offset + (k + 1) * spb && n < c.fm.size(); n++)
        s += c.fm[n];
      bits.push_back(s > 0.0);
    end
  endfunction

  function automatic real absolute(real x);
    return x < 0.0 ? -x : x;
  endfunction

  // Constant envelope, and a phase step of exactly the deviation per sample when the Gaussian
  // filter is off (at most the deviation when it is on)
  function automatic void check_dac_samples(dac_capture c, bit gfsk);
    real mean;
    real step;
    real worst_magnitude;
    real worst_step;
    mean = 0.0;
    foreach (c.magnitude[k]) mean += c.magnitude[k];
    mean /= real'(c.magnitude.size());
    step = 2.0 * 3.14159265358979 * real'(tx_deviation) / 65536.0;
    worst_magnitude = 0.0;
    foreach (c.magnitude[k])
      if (absolute(c.magnitude[k] - mean) > worst_magnitude) worst_magnitude = absolute(c.magnitude[k] - mean);
    if (worst_magnitude > 0.01 * mean)
      fail($sformatf("converter sample magnitude strays %0.1f from its mean of %0.1f", worst_magnitude, mean));
    worst_step = 0.0;
    foreach (c.fm[k]) begin
      real error;
      error = gfsk ? absolute(c.fm[k]) - step : absolute(absolute(c.fm[k]) - step);
      if (error > worst_step) worst_step = error;
    end
    // Allow the phase quantization of a 1024-point sine table, half a point on each of two samples
    if (worst_step > 2.0 * 3.14159265358979 / 1024.0 + 0.0005)
      fail($sformatf("converter phase step off the deviation of %0.5f rad by %0.5f rad (gfsk %0d)",
                     step, worst_step, gfsk));
  endfunction

  // Check a captured frame against what was sent on tx_axis
  function automatic void check_dac_frame(dac_capture c, int rate, bit gfsk, bit fcs32, byte unsigned psdu[$]);
    bit        bits[$];
    int        sfd_at;
    bit [15:0] phr;
    int        length;
    check_dac_samples(c, gfsk);
    fm_slice(c, samples_per_bit(rate), bits);
    sfd_at = -1;
    for (int i = 4; i + 16 <= bits.size(); i++) begin
      bit [15:0] w;
      for (int j = 0; j < 16; j++) w[15 - j] = bits[i + j];
      if (w == sfd_value) begin
        sfd_at = i;
        break;
      end
    end
    if (sfd_at < 0) begin
      fail($sformatf("no SFD in the transmitted frame of %0d bits", bits.size()));
      return;
    end
    for (int i = 0; i < sfd_at; i++)
      if (i > 1 && bits[i] == bits[i - 1]) begin
        fail($sformatf("transmitted preamble broken at bit %0d", i));
        break;
      end
    if (sfd_at < 8 * tx_preamble_bytes - 2 || sfd_at > 8 * tx_preamble_bytes)
      fail($sformatf("transmitted preamble of %0d bits, expected %0d", sfd_at, 8 * tx_preamble_bytes));
    if (sfd_at + 32 + 8 * psdu.size() > bits.size()) begin
      fail($sformatf("transmitted frame of %0d bits is short, %0d expected",
                     bits.size(), sfd_at + 32 + 8 * psdu.size()));
      return;
    end
    for (int j = 0; j < 16; j++) phr[15 - j] = bits[sfd_at + 16 + j];
    length = phr[10:0];
    if (length != psdu.size() || phr[12] != fcs32)
      fail($sformatf("transmitted PHR 0x%04h, expected length %0d and FCS type %0d", phr, psdu.size(), fcs32));
    foreach (psdu[i]) begin
      bit [7:0] b;
      for (int j = 0; j < 8; j++) b[j] = bits[sfd_at + 32 + 8 * i + j];
      if (b != psdu[i]) begin
        fail($sformatf("transmitted PSDU byte %0d is 0x%02h, expected 0x%02h", i, b, psdu[i]));
        break;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Receive stream slave and monitor

  bit rx_random;
  int rx_ready_pct;
  bit rx_hold;

  always @(posedge clk_bb or negedge rst_bb_n) begin
    if (!rst_bb_n) rx_axis_tready <= 1'b0;
    else if (rx_hold) rx_axis_tready <= 1'b0;
    else if (rx_random) rx_axis_tready <= $urandom_range(99) < rx_ready_pct;
    else rx_axis_tready <= 1'b1;
  end

  class rx_packet;
    int        tid;
    bit [31:0] beats[$];
    longint    cycles[$];
    bit [3:0]  last_keep;
  endclass

  rx_packet  rx_cur;
  rx_packet  frame_done_q[$];
  event      frame_done;
  rx_packet  sweep_q[$];
  rx_packet  frame_q[$];
  bit        rx_stalled;
  bit [40:0] rx_stall_beat;
  int        rx_abandoned;

  always @(posedge clk_bb) begin
    if (!rst_bb_n) begin
      if (rx_cur != null) rx_abandoned++;
      rx_cur = null;
      rx_stalled = 0;
    end else if (bb_cycle - bb_release_cycle > 3) begin
      if (rx_axis_tvalid !== 1'b0 && rx_axis_tvalid !== 1'b1) fail("rx_axis_tvalid is unknown");
      if (rx_stalled && (rx_axis_tvalid !== 1'b1 ||
                         {rx_axis_tdata, rx_axis_tkeep, rx_axis_tlast, rx_axis_tid} !== rx_stall_beat))
        fail("rx_axis beat changed or withdrawn before its handshake");
      rx_stalled = rx_axis_tvalid === 1'b1 && rx_axis_tready !== 1'b1;
      rx_stall_beat = {rx_axis_tdata, rx_axis_tkeep, rx_axis_tlast, rx_axis_tid};
      if (rx_axis_tvalid === 1'b1 && rx_axis_tready === 1'b1) begin
        if (rx_cur == null) begin
          rx_cur = new;
          rx_cur.tid = rx_axis_tid;
        end else if (rx_axis_tid != 3'(rx_cur.tid)) begin
          fail($sformatf("tid changed from %0d to %0d inside a packet", rx_cur.tid, rx_axis_tid));
        end
        rx_cur.beats.push_back(rx_axis_tdata);
        rx_cur.cycles.push_back(bb_cycle);
        if (!rx_axis_tlast && rx_axis_tkeep != 4'hF) fail("rx_axis tkeep not all ones before tlast");
        if (rx_axis_tlast) begin
          rx_cur.last_keep = rx_axis_tkeep;
          if (rx_cur.tid == 7) begin
            sweep_q.push_back(rx_cur);
          end else begin
            frame_done_q.push_back(rx_cur);
            -> frame_done;
          end
          rx_cur = null;
        end
      end
    end
  end

  // Check frame packets in a process of their own, so that the clocked monitor does not build and free
  // the check's locals in every cycle
  always @(frame_done) while (frame_done_q.size() != 0) check_frame_packet(frame_done_q.pop_front());

  function automatic void check_frame_packet(rx_packet p);
    bit [31:0]    b0;
    bit [15:0]    phr;
    int           length;
    byte unsigned psdu[$];
    bit [39:0]    t;
    real          expected;
    real          bit_us;
    rf_frame      f;
    frame_q.push_back(p);
    if (p.beats.size() < 4) begin
      fail($sformatf("frame packet of %0d beats", p.beats.size()));
      return;
    end
    b0 = p.beats[0];
    phr = b0[31:16];
    length = phr[10:0];
    if (b0[2:0] != 3'd1 || b0[5:3] != 3'(p.tid))
      fail($sformatf("frame header 0x%08h on tid %0d", b0, p.tid));
    if (p.beats.size() != 3 + (length + 3) / 4) begin
      fail($sformatf("frame packet of %0d beats for length %0d", p.beats.size(), length));
      return;
    end
    if (p.last_keep != ((length % 4 == 0) ? 4'hF : 4'((1 << (length % 4)) - 1)))
      fail($sformatf("last tkeep 0x%h for length %0d", p.last_keep, length));
    for (int i = 0; i < length; i++) psdu.push_back(p.beats[3 + i / 4][8 * (i % 4) +: 8]);
    t = {p.beats[2][7:0], p.beats[1]};
    f = null;
    foreach (rf_log[k])
      if (rf_log[k].received == 0 && rf_log[k].want != 0 && rf_log[k].plan == b0[15:14] &&
          rf_log[k].number == b0[13:6] && rf_log[k].phr == phr && rf_log[k].psdu == psdu) begin
        f = rf_log[k];
        break;
      end
    if (f == null) begin
      fail($sformatf("frame packet from slice %0d on channel %s, PHR 0x%04h, matches no frame sent",
                     p.tid, chan_str(b0[15:14], b0[13:6]), phr));
      return;
    end
    f.received = 1;
    f.slice = p.tid;
    f.energy = p.beats[2][23:8];
    f.rx_time = t;
    bit_us = real'(f.spb) / 30.0;
    expected = now_est(f.sfd_end_cycle);
    if (real'(t) < expected - 2.0 || real'(t) > expected + 4.0 * bit_us + 4.0)
      fail($sformatf("frame on %s stamped %0d us, SFD ended near %0.1f us",
                     chan_str(f.plan, f.number), t, expected));
    if (f.energy == 0) fail($sformatf("frame on %s reports energy 0", chan_str(f.plan, f.number)));
    note($sformatf("frame of %0d bytes from slice %0d on %s, energy %0d%s", length, p.tid,
                   chan_str(f.plan, f.number), f.energy,
                   f.ppm != 0 ? $sformatf(", bit rate off by %0d ppm", f.ppm) : ""));
  endfunction

  // Every frame that must arrive has arrived
  function automatic void check_frames_received();
    foreach (rf_log[k])
      if (rf_log[k].want == 1 && rf_log[k].received == 0 && rf_log[k].done)
        fail($sformatf("frame of %0d bytes on %s, sent from cycle %0d, never reported",
                       rf_log[k].psdu.size(), chan_str(rf_log[k].plan, rf_log[k].number),
                       rf_log[k].start_cycle));
  endfunction

  task automatic wait_frame(rf_frame f, int timeout_us = 100);
    rf_wait(f);
    for (int i = 0; i < timeout_us && f.received == 0; i++) wait_us(1);
    if (f.received == 0 && f.want == 1)
      fail($sformatf("frame on %s not reported %0d us after its end", chan_str(f.plan, f.number), timeout_us));
  endtask

  // ------------------------------------------------------------------
  // Transmit requests

  typedef struct {
    int       source;
    bit       no_cca;
    bit       gfsk;
    int       rate;
    bit       fcs32;
    bit [1:0] plan;
    bit [7:0] number;
    int       neighbor;
    bit       busy;
  } tx_req_t;

  int         tx_latency_worst;
  int         tx_latency_count;
  nbr_t       nbr_alt[int];
  bit         list_alt_on;
  bit [7:0]   list_alt[512];
  bit         plan_alt_on[4];
  plan_t      plan_alt[4];
  bit [15:0]  last_synth_word;

  function automatic bit [31:0] tx_header(tx_req_t r);
    return {5'd0, 9'(r.neighbor), r.plan, r.number, r.fcs32, 3'(r.rate), r.gfsk, r.no_cca, 2'(r.source)};
  endfunction

  function automatic tx_req_t tx_explicit(bit [1:0] plan, bit [7:0] number, bit no_cca, int rate = 4);
    tx_req_t r;
    r = '{source: SRC_EXPLICIT, no_cca: no_cca, gfsk: 0, rate: rate, fcs32: 0,
          plan: plan, number: number, neighbor: 0, busy: 0};
    return r;
  endfunction

  function automatic tx_req_t tx_unicast(int neighbor, bit no_cca, int rate = 4);
    tx_req_t r;
    r = '{source: SRC_UNICAST, no_cca: no_cca, gfsk: 0, rate: rate, fcs32: 0,
          plan: 0, number: 0, neighbor: neighbor, busy: 0};
    return r;
  endfunction

  // Candidate hop results of a request over the uncertainty of the time base
  function automatic void hop_candidates(tx_req_t r, real now, bit [15:0] bc_before, bit [15:0] bc_after,
                                         ref hop_t cands[$], ref bit [15:0] words[$]);
    bit [39:0] lo, hi;
    bit [7:0]  saved_list[512];
    plan_t     saved_plan[4];
    int        first;
    lo = 40'(longint'($floor(now - 1.0 < 0.0 ? 0.0 : now - 1.0)));
    hi = 40'(longint'($floor(now + 1.0)));
    cands.delete();
    words.delete();
    for (int pass = 0; pass < 6; pass++) begin
      if (pass[0] && !list_alt_on) continue;
      if (pass[1] && !plan_alt_on[0] && !plan_alt_on[1] && !plan_alt_on[2] && !plan_alt_on[3]) continue;
      if (pass[2] && !plan_alt_on[0] && !plan_alt_on[1] && !plan_alt_on[2] && !plan_alt_on[3]) continue;
      saved_list = list_mem;
      saved_plan = plans;
      first = cands.size();
      if (pass[0]) list_mem = list_alt;
      if (pass[1]) for (int p = 0; p < 4; p++) if (plan_alt_on[p]) plans[p] = plan_alt[p];
      // While a plan changes, its new data counts as enabled as well as disabled
      if (pass[2]) for (int p = 0; p < 4; p++) if (plan_alt_on[p]) plans[p].enable = 1;
      case (r.source)
        SRC_UNICAST: begin
          cands.push_back(hop_neighbor(nbrs[r.neighbor], lo + 40'(tx_lead)));
          cands.push_back(hop_neighbor(nbrs[r.neighbor], hi + 40'(tx_lead)));
          if (nbr_alt.exists(r.neighbor)) begin
            cands.push_back(hop_neighbor(nbr_alt[r.neighbor], lo + 40'(tx_lead)));
            cands.push_back(hop_neighbor(nbr_alt[r.neighbor], hi + 40'(tx_lead)));
          end
        end
        SRC_BROADCAST: begin
          cands.push_back(hop_channel(bc_plan, bc_hash(bc_before, own_bsi)));
          cands.push_back(hop_channel(bc_plan, bc_hash(bc_after, own_bsi)));
        end
        default: begin
          hop_t h;
          h.plan = r.plan;
          h.number = r.number;
          h.status = (plans[r.plan].enable && plans[r.plan].count != 0) ? HOP_OK : HOP_PLAN_OFF;
          cands.push_back(h);
        end
      endcase
      for (int k = first; k < cands.size(); k++) words.push_back(synth_ref(cands[k]));
      list_mem = saved_list;
      plans = saved_plan;
    end
  endfunction

  function automatic int hop_to_code(hop_t h);
    case (h.status)
      HOP_INVALID:  return TX_INVALID;
      HOP_PLAN_OFF: return TX_PLAN_OFF;
      default:      return TX_SENT;
    endcase
  endfunction

  // Send one frame and check what follows; want -1 takes the outcome from the reference,
  // assuming a clear channel
  tx_req_t      tsrv_req;
  byte unsigned tsrv_psdu[$];
  int           tsrv_want;
  int           tsrv_stop;
  int           tsrv_code;
  int           tsrv_request;
  int           tsrv_done;
  bit           tsrv_busy;
  event         tsrv_kick;
  event         tsrv_finished;

  task automatic transmit(input tx_req_t r, input byte unsigned psdu[$], input int want,
                          output int code, input int stop_after = -1);
    int ticket;
    while (tsrv_busy) @(posedge clk_bb);
    tsrv_busy = 1;
    tsrv_req = r;
    tsrv_psdu = psdu;
    tsrv_want = want;
    tsrv_stop = stop_after;
    tsrv_request++;
    ticket = tsrv_request;
    -> tsrv_kick;
    while (tsrv_done != ticket) @(tsrv_finished);
    @(posedge clk_bb);
    code = tsrv_code;
    tsrv_busy = 0;
  endtask

  initial begin
    tsrv_request = 0;
    tsrv_done = 0;
    tsrv_busy = 0;
    // Sleep between requests rather than look at every clock edge, which costs simulation time
    forever begin
      while (tsrv_done == tsrv_request) @(tsrv_kick);
      @(posedge clk_bb);
      transmit_serve(tsrv_req, tsrv_psdu, tsrv_want, tsrv_code, tsrv_stop);
      tsrv_done = tsrv_request;
      -> tsrv_finished;
    end
  end

  task automatic transmit_serve(input tx_req_t r, input byte unsigned psdu[$], input int want,
                                output int code, input int stop_after);
    bit [31:0]    status0;
    bit [31:0]    status1;
    bit [31:0]    d;
    bit [15:0]    uc_slot, bc_before, bc_after;
    longint       tlast_cycle;
    bit           aborted;
    hop_t         cands[$];
    bit [15:0]    words[$];
    bit           code_match;
    bit           synth_match;
    bit           any_ok;
    bit           all_ok;
    int           codes[$];
    int           latency;
    int           timeout_us;
    synth_event_t ev;

    latency = -1;
    reg_read_through(A_TX_STATUS, status0);
    bc_before = 0;
    if (r.source == SRC_BROADCAST) read_slots(uc_slot, bc_before);
    synth_q.delete();
    dac_frames.delete();
    if (r.busy) occupy_channels(r, bc_before);
    axis_send(tx_header(r), psdu, stop_after, tlast_cycle, aborted);
    if (aborted) begin
      code = -1;
      return;
    end
    bc_after = bc_before;
    if (r.source == SRC_BROADCAST) read_slots(uc_slot, bc_after);
    hop_candidates(r, now_est(tlast_cycle), bc_before, bc_after, cands, words);

    // Expected outcome
    any_ok = 0;
    all_ok = 1;
    foreach (cands[k]) begin
      if (cands[k].status == HOP_OK) any_ok = 1;
      else all_ok = 0;
      codes.push_back(r.busy && cands[k].status == HOP_OK ? TX_BUSY : hop_to_code(cands[k]));
    end
    if (psdu.size() == 0 || psdu.size() > 2047) begin
      codes.delete();
      codes.push_back(TX_LENGTH);
      any_ok = 0;
      all_ok = 0;
    end
    if (want >= 0) begin
      codes.delete();
      codes.push_back(want);
    end

    // Synthesizer load
    while (bb_cycle < tlast_cycle + 60) @(posedge clk_bb);
    if (!any_ok) begin
      if (synth_q.size() != 0)
        fail($sformatf("synth_load with 0x%04h on a request that must end with code %0d",
                       synth_q[0].word, codes[0]));
    end else if (synth_q.size() == 0) begin
      if (all_ok && (want < 0 || want == TX_SENT || want == TX_BUSY))
        fail($sformatf("no synth_load within 60 cycles of the tlast handshake (source %0d)", r.source));
    end else begin
      ev = synth_q.pop_front();
      latency = int'(ev.cycle - tlast_cycle);
      last_synth_word = ev.word;
      if (latency > 26)
        fail($sformatf("synth_load %0d cycles after the tlast handshake, bound 26", latency));
      if (latency > tx_latency_worst) tx_latency_worst = latency;
      tx_latency_count++;
      synth_match = 0;
      foreach (cands[k]) if (cands[k].status == HOP_OK && words[k] == ev.word) synth_match = 1;
      if (!synth_match)
        fail($sformatf("synth_word 0x%04h, expected 0x%04h (channel %s, source %0d)", ev.word,
                       words[0], chan_str(cands[0].plan, cands[0].number), r.source));
      if (synth_q.size() != 0) fail("more than one synth_load for one request");
    end

    // Completion
    timeout_us = settle_us + cca_window_us + 200 +
                 (8 * (tx_preamble_bytes + 4 + psdu.size()) * samples_per_bit(r.rate)) / 30;
    for (int i = 0; i < timeout_us; i += 4) begin
      reg_read_through(A_STATUS, d);
      if (!d[1]) break;
      wait_us(3);
    end
    if (d[1]) fail("STATUS.tx_busy stays high");
    wait_bb(100);
    reg_read_through(A_TX_STATUS, status1);
    code = int'(status1[3:0]);
    code_match = 0;
    foreach (codes[k]) if (codes[k] == code) code_match = 1;
    if (!code_match)
      fail($sformatf("TX_STATUS.code %0d, expected %0d", code, codes[0]));
    if (status1[31:16] != status0[31:16] + 16'd1)
      fail($sformatf("TX_STATUS.count went from %0d to %0d", status0[31:16], status1[31:16]));
    if (code == TX_SENT) begin
      if (dac_frames.size() != 1)
        fail($sformatf("%0d frames on the converter output for one sent frame", dac_frames.size()));
      else check_dac_frame(dac_frames[0], r.rate, r.gfsk, r.fcs32, psdu);
    end else if (dac_frames.size() != 0 || dac_cur != null) begin
      fail($sformatf("converter output for a request that ended with code %0d", code));
    end
    note($sformatf("transmit source %0d rate %0d, %0d bytes: code %0d, latency %0d", r.source,
                   rate_kbps(r.rate), psdu.size(), code, latency));
  endtask

  // ------------------------------------------------------------------
  // Sweeps

  longint sweep_span_cycles;

  task automatic run_sweep(output rx_packet p, output real t_start, input int timeout_us = 400);
    int n0;
    n0 = sweep_q.size();
    t_start = now_est(bb_cycle);
    reg_write(A_SWEEP, 32'd1);
    for (int i = 0; i < timeout_us && sweep_q.size() == n0; i++) wait_us(1);
    if (sweep_q.size() == n0) begin
      fail("no sweep packet");
      p = null;
      return;
    end
    p = sweep_q[n0];
  endtask

  function automatic bit sweep_beat_ok(int index, bit [31:0] beat, bit [39:0] lo, bit [39:0] hi);
    hop_t      h[$];
    bit [7:0]  saved_list[512];
    plan_t     saved_plan[4];
    for (int pass = 0; pass < 4; pass++) begin
      if (pass[0] && !list_alt_on) continue;
      if (pass[1] && !plan_alt_on[0] && !plan_alt_on[1] && !plan_alt_on[2] && !plan_alt_on[3]) continue;
      saved_list = list_mem;
      saved_plan = plans;
      if (pass[0]) list_mem = list_alt;
      if (pass[1]) for (int p = 0; p < 4; p++) if (plan_alt_on[p]) plans[p] = plan_alt[p];
      if (nbrs[index].valid) begin
        h.push_back(hop_neighbor(nbrs[index], lo));
        h.push_back(hop_neighbor(nbrs[index], hi));
      end
      if (nbr_alt.exists(index) && nbr_alt[index].valid) begin
        h.push_back(hop_neighbor(nbr_alt[index], lo));
        h.push_back(hop_neighbor(nbr_alt[index], hi));
      end
      list_mem = saved_list;
      plans = saved_plan;
    end
    foreach (h[k]) begin
      bit [31:0] want;
      if (h[k].status == HOP_OK) want = {6'd0, h[k].plan, h[k].number, 7'd0, 9'(index)};
      else want = {1'b1, 22'd0, 9'(index)};
      if (beat == want) return 1;
    end
    return 0;
  endfunction

  // Compare a sweep packet with the reference; results near a slot boundary may take either slot
  function automatic void check_sweep(rx_packet p, real t_start);
    bit [39:0] lo, hi;
    int        expected[$];
    int        results;
    if (p == null) return;
    lo = 40'(longint'($floor(t_start - 1.0 < 0.0 ? 0.0 : t_start - 1.0)));
    hi = 40'(longint'($floor(now_est(p.cycles[p.cycles.size() - 1]) + 1.0)));
    for (int i = 0; i < 512; i++)
      if (nbrs[i].valid || (nbr_alt.exists(i) && nbr_alt[i].valid)) expected.push_back(i);
    results = p.beats.size() - 1;
    if (p.beats[results] != 32'(results))
      fail($sformatf("sweep trailer 0x%08h after %0d results", p.beats[results], results));
    if (results > expected.size() || results < expected.size() - nbr_alt.num())
      fail($sformatf("sweep of %0d results, %0d valid neighbors", results, expected.size()));
    for (int k = 0, e = 0; k < results; k++) begin
      int index;
      index = p.beats[k][8:0];
      while (e < expected.size() && expected[e] < index && nbr_alt.exists(expected[e])) e++;
      if (e >= expected.size() || expected[e] != index) begin
        fail($sformatf("sweep result %0d is for neighbor %0d, expected %0d", k, index,
                       e < expected.size() ? expected[e] : -1));
        return;
      end
      e++;
      if (!sweep_beat_ok(index, p.beats[k], lo, hi)) begin
        hop_t h;
        h = hop_neighbor(nbrs[index], lo);
        fail($sformatf("sweep result 0x%08h for neighbor %0d, expected channel %s (status %0d)",
                       p.beats[k], index, chan_str(h.plan, h.number), h.status));
      end
    end
    if (results > 0) sweep_span_cycles = p.cycles[results - 1] - p.cycles[0];
    note($sformatf("sweep of %0d results checked, %0d cycles from first to last", results,
                   results > 0 ? sweep_span_cycles : 0));
  endfunction

  // ------------------------------------------------------------------
  // Bring-up and configuration

  function automatic nbr_t random_nbr(bit [1:0] plan, bit [39:0] now);
    nbr_t n;
    n.eui = {$urandom, $urandom};
    n.dwell = 8'($urandom_range(255, 1));
    n.phase = 24'($urandom_range(1000 * n.dwell - 1));
    n.ts = now > 40'd50000 ? now - 40'($urandom_range(50000)) : 40'd0;
    n.plan = plan;
    n.valid = 1;
    n.spare = 5'($urandom);
    n.slot_at_ts = 16'($urandom);
    return n;
  endfunction

  function automatic void default_model();
    plans[0] = '{enable: 1, count: 32, allowed: 0, list_base: 0, synth_base: 16'h2000,
                 synth_step: 16'h0041, nco_base: nco_word(-12.0e6), nco_step: nco_word(3.0e6)};
    plans[1] = '{enable: 1, count: 32, allowed: 0, list_base: 0, synth_base: 16'h3000,
                 synth_step: 16'h0043, nco_base: nco_word(-10.5e6), nco_step: nco_word(3.0e6)};
    plans[2] = '{enable: 1, count: 199, allowed: 194, list_base: 400, synth_base: 16'h4000,
                 synth_step: 16'h0101, nco_base: nco_word(-13.5e6), nco_step: nco_word(0.1e6)};
    plans[3] = '{enable: 1, count: 256, allowed: 0, list_base: 0, synth_base: 16'hF000,
                 synth_step: 16'h0107, nco_base: nco_word(-12.0e6), nco_step: nco_word(3.0e6)};
    plan_mask = '{default: '0};
    foreach (list_mem[i]) list_mem[i] = 8'(i * 7);
    plan_mask[2][7] = 1;
    plan_mask[2][50] = 1;
    plan_mask[2][101] = 1;
    plan_mask[2][150] = 1;
    plan_mask[2][198] = 1;
    for (int c = 0, e = 0; c < 199; c++)
      if (!plan_mask[2][c]) begin
        list_mem[(400 + e) % 512] = 8'(c);
        e++;
      end
    foreach (nbrs[i]) nbrs[i].valid = 0;
    own_eui = 64'h0012_4B00_0000_0000 | 64'(seed * 32'h9E37_79B9);
    own_bsi = 16'h5A00 + 16'(seed);
    uc_plan = 0;
    bc_plan = 1;
    tx_lead = 16'd40;
    sfd_value = 16'h904E;
    rx_rate = 4;
    tx_preamble_bytes = 4;
    settle_us = 4;
    cca_window_us = 8;
    tx_deviation = 164;
  endfunction

  // Write the configuration after a reset, which has disabled every plan. Only the runs that hash on plan 2
  // need its mask and list words.
  task automatic write_config(bit memories = 1);
    bit [47:0] writes[$];
    writes = '{{A_OWN_EUI_HI, own_eui[63:32]},
               {A_OWN_EUI_LO, own_eui[31:0]},
               {A_UC_SCHED, 22'd0, 2'(uc_plan), 8'd255},
               {A_BC_SCHED, 32'd1000},
               {A_BC_DWELL, own_bsi, 6'd0, 2'(bc_plan), 8'd100},
               {A_TX_LEAD, 16'd0, tx_lead},
               {A_SETTLE, 32'(settle_us)},
               {A_CCA_WINDOW, 32'(cca_window_us)},
               {A_CCA_CTRL, 32'h0000_FFFF},
               {A_RX_MODE, 16'd100, 8'd16, 5'd0, 3'(rx_rate)},
               {A_SFD, 16'd0, sfd_value},
               {A_ENERGY_CFG, 32'd4},
               {A_TX_MODE, 16'(tx_deviation), 8'd0, 8'(tx_preamble_bytes)}};
    for (int p = 0; p < 4; p++) plan_writes(p, writes, 1);
    reg_write_all(writes);
    if (memories) write_plan_memories(2);
  endtask

  task automatic check_config();
    reg_expect(A_OWN_EUI_HI, 32'hFFFF_FFFF, own_eui[63:32], "OWN_EUI_HI");
    reg_expect(A_OWN_EUI_LO, 32'hFFFF_FFFF, own_eui[31:0], "OWN_EUI_LO");
    reg_expect(A_UC_SCHED, 32'hFFFF_FFFF, {22'd0, 2'(uc_plan), 8'd255}, "UC_SCHED");
    reg_expect(A_BC_DWELL, 32'hFFFF_FFFF, {own_bsi, 6'd0, 2'(bc_plan), 8'd100}, "BC_DWELL");
    reg_expect(A_RX_MODE, 32'hFFFF_FFFF, {16'd100, 8'd16, 5'd0, 3'(rx_rate)}, "RX_MODE");
    reg_expect(A_TX_MODE, 32'hFFFF_FFFF, {16'(tx_deviation), 8'd0, 8'(tx_preamble_bytes)}, "TX_MODE");
    reg_expect(A_CCA_CTRL, 32'hFFFF_FFFF, 32'h0000_FFFF, "CCA_CTRL");
    reg_expect(A_PLAN + 16 + 0, 32'hFFFF_FFFF, {1'b1, 6'd0, 9'd194, 7'd0, 9'd199}, "PLAN_CFG 2");
    reg_expect(A_PLAN + 16 + 2, 32'hFFFF_FFFF, recip(194), "PLAN_RECIP_ALLOWED 2");
    reg_expect(A_PLAN + 24 + 1, 32'hFFFF_FFFF, recip(256), "PLAN_RECIP_COUNT 3");
    reg_expect(A_PLAN + 24 + 4, 32'hFFFF_FFFF, {plans[3].synth_step, plans[3].synth_base}, "PLAN_SYNTH 3");
  endtask

  task automatic start_clocks();
    fork
      forever begin
        #(period_ns / 2.0) clk_bb = ~clk_bb;
      end
      forever begin
        #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
      end
    join_none
  endtask

  // Bring the block up, with plan 2's memories and the read-back of the configuration as options
  task automatic bring_up(bit memories = 1, bit check = 1);
    bit [31:0] d;
    default_model();
    wait_ring(10);
    #3;
    rst_ring_n = 1'b1;
    wait_ring(2);
    #7;
    bb_release_cycle = bb_cycle;
    rst_bb_n = 1'b1;
    wait_ring(4);
    reg_expect(A_RING_ID, 32'hFFFF_FFFF, 32'h5753_0001, "RING_ID");
    reg_expect(A_RING_STATUS, 32'h0000_0001, 32'h0000_0001, "RING_STATUS.bb_reset_seen after reset");
    reg_write(A_RING_STATUS, 32'h0000_0001);
    reg_expect(A_RING_STATUS, 32'h0000_0003, 32'h0000_0000, "RING_STATUS after clearing");
    reg_expect(A_TX_STATUS, 32'hFFFF_000F, 32'h0000_0000, "TX_STATUS after reset");
    check_time();

    // Registers outside the tables take writes during the reset walk
    write_config(0);
    wait_ready();
    if (memories) write_plan_memories(2);
    if (check) check_config();
    note("configured");
  endtask

  // Send every hash of plan p to one channel through one list entry, with channels 3 MHz apart
  // from -12 MHz
  task automatic single_channel_plan(int p, bit [7:0] number, int entry);
    set_plan_enable(p, 0);
    wait_us(1);
    plans[p] = '{enable: 0, count: 32, allowed: 1, list_base: entry, synth_base: plans[p].synth_base,
                 synth_step: plans[p].synth_step, nco_base: nco_word(-12.0e6), nco_step: nco_word(3.0e6)};
    plan_mask[p] = '0;
    for (int c = 0; c < 32; c++) plan_mask[p][c] = 1;
    list_mem[entry] = number;
    write_plan_memories(p);
    plans[p].enable = 1;
    write_plan(p);
  endtask

  // Make plan 3 send every hash to one channel and listen there on the own unicast schedule.
  // A slice without a use flag may stop, so a receive test keeps one listening.
  task automatic listen_on(bit [7:0] number);
    bit [31:0] d;
    single_channel_plan(3, number, 500);
    uc_plan = 3;
    reg_write(A_UC_SCHED, {22'd0, 2'd3, 8'd1});
    reg_write(A_SCHED_CTRL, 32'd1);
    for (int i = 0; i < 2000; i++) begin
      read_slice(0, d);
      if (d[10] && d[9:0] == {2'd3, number}) break;
    end
    if (d[9:0] != {2'd3, number} || !d[10])
      fail($sformatf("SLICE_STATE 0 is 0x%08h, expected to listen on 3/%0d", d, number));
    else note($sformatf("slice 0 listens on 3/%0d", number));
  endtask

  // Move slice 0 to another channel of plan 3 at once: the schedule restarts with a request
  task automatic retune_listen(bit [7:0] number);
    bit [31:0] d;
    single_channel_plan(3, number, 500);
    reg_write(A_SCHED_CTRL, 32'd0);
    reg_write(A_SCHED_CTRL, 32'd1);
    for (int i = 0; i < 50; i++) begin
      read_slice(0, d);
      if (d[10] && d[9:0] == {2'd3, number}) break;
    end
    if (d[9:0] != {2'd3, number} || !d[10])
      fail($sformatf("SLICE_STATE 0 is 0x%08h after the schedule restart, expected to listen on 3/%0d", d, number));
  endtask

  // Learn the energy scale from a received frame and set the CCA threshold to a quarter of it
  task automatic calibrate_cca(bit [1:0] plan, bit [7:0] number);
    byte unsigned psdu[$];
    rf_frame f;
    random_psdu(psdu, 1);
    f = rf_send(plan, number, rx_rate, 24, psdu, 1);
    wait_frame(f);
    if (f.received == 0 || f.energy < 16) begin
      fail($sformatf("no energy reading to set the CCA threshold from (%0d)", f.energy));
      reg_write(A_CCA_CTRL, 32'd1000);
    end else begin
      reg_write(A_CCA_CTRL, 32'(f.energy / 4));
      note($sformatf("CCA threshold %0d from a frame energy of %0d", f.energy / 4, f.energy));
    end
  endtask

  task automatic write_neighbors(int first, int count, bit [1:0] plan, bit [39:0] now);
    for (int i = first; i < first + count; i++) write_nbr(i, random_nbr(plan, now));
  endtask

  function automatic bit [39:0] now_floor();
    real t;
    t = now_est(bb_cycle);
    return t < 0.0 ? 40'd0 : 40'(longint'($floor(t)));
  endfunction

  // ------------------------------------------------------------------
  // Run: workload

  task automatic run_workload();
    byte unsigned psdu[$];
    rf_frame      frames[4];
    bit [31:0]    d;
    rx_packet     p;
    real          t_start;
    int           code;
    nbr_t         n;

    bring_up(1, 0);

    fork
      begin
        // Neighbor 0 on plan 2, whose channels no receive frame uses
        n = random_nbr(2, now_floor());
        write_nbr(0, n);

        // Grow the table to 512 valid neighbors. Every fourth record changes one bank, since each bank
        // write is a ring access of its own.
        n = random_nbr(0, now_floor());
        for (int i = 1; i < 512; i++) begin
          if (i % 4 == 1) n.eui[31:0] = $urandom;
          if (i % 128 == 0) begin
            n.plan = 2'(i / 128);
            n.slot_at_ts = 16'($urandom);
          end
          write_nbr(i, n);
        end
        note("512 neighbors written");
      end
      begin
        listen_on(1);
        reg_write(A_CCA_CTRL, 32'd100);
        cca_window_us = 160;
        reg_write(A_CCA_WINDOW, 32'(cca_window_us));

        // Frames on four channels: slice 0 listens on 3/1, and the others are tuned by a CCA
        // that finds the channel busy and lasts past the SFD, so that the frame holds the slice
        // once the CCA flag is cleared. The last frame comes 300 ppm fast.
        for (int k = 0; k < 4; k++) begin
          random_psdu(psdu, 28 - 6 * k);
          frames[k] = rf_send(k == 0 ? 2'd3 : 2'd0, 8'(1 + 2 * k), 4, 32, psdu, 1,
                              .ppm(k == 3 ? -300 : 0));
          if (k > 0) begin
            wait_us(20);
            transmit(tx_explicit(0, 8'(1 + 2 * k), 0), psdu, TX_BUSY, code);
          end
          while (frames[k].pos < frames[k].sfd_end_bit + 4) @(posedge clk_bb);
        end
        wait_us(10);
        for (int k = 0; k < 4; k++) begin
          read_slice(k, d);
          if (d[9:0] != {k == 0 ? 2'd3 : 2'd0, 8'(1 + 2 * k)} || !d[13])
            fail($sformatf("SLICE_STATE %0d is 0x%08h while a frame arrives on channel %0d", k, d, 1 + 2 * k));
        end
        note("four slices receiving");
        random_psdu(psdu, 1);
        transmit(tx_unicast(0, 1), psdu, -1, code);
        for (int k = 0; k < 4; k++) begin
          wait_frame(frames[k]);
          if (frames[k].slice != k)
            fail($sformatf("frame on channel %0d reported by slice %0d, expected %0d", 1 + 2 * k,
                           frames[k].slice, k));
        end
      end
    join

    // Full sweep, nothing else running
    wait_us(20);
    run_sweep(p, t_start);
    check_sweep(p, t_start);
    if (p != null && p.beats.size() != 513) fail($sformatf("full sweep of %0d beats", p.beats.size()));
    reg_read(A_ALLOC_STAT, d);
    check_frames_received();
    $display("FIGURE tx_latency_cycles %0d", tx_latency_worst);
    $display("FIGURE hop_sweep_cycles %0d", sweep_span_cycles);
    $display("FIGURE alloc_commit_cycles %0d", d[1:0]);
    if (sweep_span_cycles > 511) fail($sformatf("sweep of 512 took %0d cycles, bound 511", sweep_span_cycles));
    if (d[1:0] > 1) fail($sformatf("ALLOC_STAT.commit_cycles %0d, bound 1", d[1:0]));
    if (tx_latency_count == 0) fail("no transmit latency measured");
  endtask

  // ------------------------------------------------------------------
  // Run: hop

  // Find a slot whose hash hits an excluded channel of plan 2 and an allowed index above 128
  function automatic bit [15:0] find_excluded_slot(bit [63:0] eui);
    for (int s = 0; s < 65536; s++) begin
      bit [31:0] h;
      h = uc_hash(16'(s), eui);
      if (plan_mask[2][h % 199] && (h % 194) > 128) return 16'(s);
    end
    return 16'd0;
  endfunction

  // Set a record so that a request at time at (us) lands offset us after a slot boundary
  function automatic nbr_t boundary_nbr(bit [39:0] ts, bit [39:0] at, int offset, bit lead, bit [1:0] plan);
    nbr_t n;
    longint t;
    n = random_nbr(plan, ts);
    n.ts = ts;
    n.dwell = 1;
    t = longint'(at - ts) + (lead ? longint'(tx_lead) : 0);
    n.phase = 24'((1000 * 100 + offset - t) % 1000);
    return n;
  endfunction

  task automatic timed_unicast(int index, int offset, bit [1:0] plan);
    bit [39:0]    ts;
    bit [39:0]    at;
    byte unsigned psdu[$];
    ts = now_floor();
    at = ts + 40;
    write_nbr(index, boundary_nbr(ts, at, offset, 1, plan));
    while (now_est(bb_cycle) < real'(at) - 1.5) @(posedge clk_bb);
    random_psdu(psdu, 1);
    transmit_busy(tx_unicast(index, 0), psdu);
  endtask

  // Request a frame on a channel that a carrier keeps busy. The synthesizer is loaded and checked, and
  // the CCA then drops the frame, which saves its time on the air. The CCA threshold must be below the
  // energy of the carrier.
  task automatic transmit_busy(tx_req_t r, byte unsigned psdu[$]);
    int code;
    r.no_cca = 0;
    r.busy = 1;
    transmit(r, psdu, -1, code);
  endtask

  // Put a carrier on every channel that the reference allows for a request, for the length of its CCA
  function automatic void occupy_channels(tx_req_t r, bit [15:0] bc_slot);
    hop_t      cands[$];
    bit [15:0] words[$];
    bit [9:0]  taken[$];
    int        bits;
    bits = (settle_us + cca_window_us + 4) * 3 / 10 + 1;
    hop_candidates(r, now_est(bb_cycle) + 0.5, bc_slot, bc_slot, cands, words);
    foreach (cands[k])
      if (cands[k].status == HOP_OK && !({cands[k].plan, cands[k].number} inside {taken})) begin
        taken.push_back({cands[k].plan, cands[k].number});
        void'(rf_carrier(cands[k].plan, cands[k].number, bits, 400.0));
      end
  endfunction

  task automatic run_hop();
    rx_packet     p;
    real          t_start;
    nbr_t         n;
    nbr_t         old;
    byte unsigned psdu[$];
    int           code;
    bit [31:0]    d;
    int           status;

    bring_up(1, 0);
    reg_write(A_CCA_CTRL, 32'd100);

    // Records across the plans, a wrapped ts and a dwell of 0
    for (int i = 0; i < 24; i++) write_nbr(i * 10, random_nbr(2'(i % 4), now_floor()));
    n = random_nbr(1, now_floor());
    n.ts = now_floor() + 40'd300;
    write_nbr(241, n);
    n = random_nbr(0, now_floor());
    n.dwell = 0;
    write_nbr(242, n);
    n = random_nbr(2, now_floor());
    n.slot_at_ts = find_excluded_slot(n.eui);
    n.dwell = 255;
    n.phase = 0;
    n.ts = now_floor();
    write_nbr(243, n);
    begin
      bit [31:0] h;
      h = uc_hash(n.slot_at_ts, n.eui);
      note($sformatf("neighbor 243: channel %0d excluded, allowed index %0d, list entry %0d",
                     h % 199, h % 194, list_mem[(400 + h % 194) % 512]));
    end
    run_sweep(p, t_start);
    check_sweep(p, t_start);

    // Transmit requests a few us either side of slot boundaries, on the 199-channel plan too
    timed_unicast(250, -3, 0);
    timed_unicast(251, 3, 0);
    timed_unicast(252, -4, 2);
    timed_unicast(253, 4, 3);
    random_psdu(psdu, 1);
    transmit_busy(tx_unicast(243, 0), psdu);

    // Rewrite a record while a sweep and a transmit run
    rx_random = 1;
    rx_ready_pct = 10;
    old = nbrs[10];
    nbr_alt[10] = old;
    n = random_nbr(3, now_floor());
    for (int b = 0; b < 4; b++) begin
      reg_write(A_NBR_DATA + 16'(b), nbr_bank(n, b));
      nbr_hold[b] = nbr_bank(n, b);
    end
    reg_write(A_NBR_DATA + 4, nbr_bank(n, 4));
    nbr_hold[4] = nbr_bank(n, 4);
    t_start = now_est(bb_cycle);
    reg_write(A_SWEEP, 32'd1);
    fork
      begin
        random_psdu(psdu, 1);
        transmit_busy(tx_unicast(10, 0), psdu);
      end
      begin
        wait_bb(20);
        reg_write(A_NBR_CMD, 32'h0001_0000 | 32'd10);
        nbrs[10] = n;
      end
    join
    for (int i = 0; i < 300 && sweep_q.size() < 2; i++) wait_us(1);
    if (sweep_q.size() < 2) fail("no sweep packet during the record rewrite");
    else check_sweep(sweep_q[1], t_start);
    nbr_alt.delete();

    // Plan memory write during a sweep: list entries of plan 2 change
    list_alt = list_mem;
    list_alt_on = 1;
    for (int e = 0; e < 194; e++) list_mem[(400 + e) % 512] = list_mem[(400 + (e + 1) % 194) % 512];
    t_start = now_est(bb_cycle);
    reg_write(A_SWEEP, 32'd1);
    for (int w = 50; w < 64; w++) write_list_word(w);
    for (int w = 0; w < 11; w++) write_list_word(w);
    for (int i = 0; i < 300 && sweep_q.size() < 3; i++) wait_us(1);
    if (sweep_q.size() < 3) fail("no sweep packet during the plan memory write");
    else check_sweep(sweep_q[2], t_start);
    list_alt_on = 0;
    rx_random = 0;
    run_sweep(p, t_start);
    check_sweep(p, t_start);
    random_psdu(psdu, 1);
    transmit_busy(tx_unicast(243, 0), psdu);

    // Requests on a disabled plan
    set_plan_enable(3, 0);
    wait_us(1);
    random_psdu(psdu, 2);
    transmit(tx_unicast(253, 1), psdu, TX_PLAN_OFF, code);
    transmit(tx_explicit(3, 8'd17, 1), psdu, TX_PLAN_OFF, code);
    run_sweep(p, t_start);
    check_sweep(p, t_start);
    set_plan_enable(3, 1);

    // Ring forwarding and unmapped addresses
    ring_access(1'b0, A_STATUS, 32'h1234_5678, d, status, 8'd2);
    reg_read(16'h0050, d, ST_UNMAPPED);
    reg_write(16'h01F0, 32'd1, ST_UNMAPPED);
    reg_read(A_STATUS, d);
    reg_read(A_ALLOC_STAT, d);
    if (d[1:0] > 1) fail($sformatf("ALLOC_STAT.commit_cycles %0d", d[1:0]));
    check_frames_received();
  endtask

  // ------------------------------------------------------------------
  // Run: tx

  task automatic run_tx();
    byte unsigned psdu[$];
    int           code;
    tx_req_t      r;
    nbr_t         n;
    rf_frame      busy;
    rx_packet     p;
    bit [31:0]    b0;

    bring_up(0, 0);

    // A slice moved off a busy channel measures the new one afresh, so with the threshold at 0 a CCA
    // on a quiet channel finds it clear. SETTLE and CCA_WINDOW are short, so that the first energy
    // block after the retune decides.
    reg_write(A_CCA_CTRL, 32'd0);
    busy = rf_carrier(0, 8'd3, 12, 600.0);
    wait_us(10);
    random_psdu(psdu, 1);
    transmit(tx_explicit(0, 8'd3, 0), psdu, TX_BUSY, code);
    rf_wait(busy);
    settle_us = 2;
    cca_window_us = 7;
    reg_write(A_SETTLE, 32'(settle_us));
    reg_write(A_CCA_WINDOW, 32'(cca_window_us));
    transmit(tx_explicit(0, 8'd11, 0), psdu, TX_SENT, code);
    settle_us = 4;
    cca_window_us = 8;
    reg_write(A_SETTLE, 32'(settle_us));
    reg_write(A_CCA_WINDOW, 32'(cca_window_us));
    reg_write(A_CCA_CTRL, 32'd100);

    tx_gap_random = 1;
    write_nbr(0, random_nbr(0, now_floor()));
    n = random_nbr(1, now_floor());
    n.valid = 0;
    write_nbr(1, n);
    n = random_nbr(1, now_floor());
    n.dwell = 0;
    write_nbr(2, n);
    write_nbr(3, random_nbr(3, now_floor()));

    // Each channel source, rates, shaping and FCS type
    r = tx_explicit(1, 8'd9, 1);
    r.fcs32 = 1;
    random_psdu(psdu, 5);
    transmit(r, psdu, TX_SENT, code);
    r = tx_unicast(0, 1, 3);
    r.gfsk = 1;
    random_psdu(psdu, 1);
    transmit(r, psdu, -1, code);
    transmit_busy(tx_unicast(3, 0, 4), psdu);
    r = tx_explicit(0, 8'd0, 1, 2);
    r.source = SRC_BROADCAST;
    r.gfsk = 1;
    transmit(r, psdu, -1, code);

    // The 50 kb/s frame goes out in the sweep run and the 100 kb/s one in the ring reset run, beside
    // work that leaves the transmitter idle

    // Errors: invalid neighbor, dwell 0, empty and oversized PSDU
    random_psdu(psdu, 4);
    transmit(tx_unicast(1, 1), psdu, TX_INVALID, code);
    transmit(tx_unicast(2, 0), psdu, TX_INVALID, code);
    transmit(tx_unicast(7, 1), psdu, TX_INVALID, code);
    psdu.delete();
    transmit(tx_explicit(0, 8'd3, 1), psdu, TX_LENGTH, code);
    random_psdu(psdu, 2048);
    transmit(tx_explicit(0, 8'd3, 1), psdu, TX_LENGTH, code);

    // Acknowledge on the channel a frame came in on, the one that set the CCA threshold
    listen_on(5);
    calibrate_cca(3, 5);
    if (frame_q.size() != 0) begin
      b0 = frame_q[frame_q.size() - 1].beats[0];
      random_psdu(psdu, 1);
      transmit_busy(tx_explicit(b0[15:14], b0[13:6], 0), psdu);
      if (last_synth_word != synth_ref('{status: HOP_OK, plan: 2'd3, number: 8'd5}))
        fail("acknowledgement not on the channel of the received frame");
    end

    // CCA where no slice listens: busy under a strong signal, then clear
    busy = rf_carrier(0, 8'd3, 12, 600.0);
    wait_us(10);
    random_psdu(psdu, 1);
    transmit(tx_explicit(0, 8'd3, 0), psdu, TX_BUSY, code);
    rf_wait(busy);
    wait_us(10);
    transmit(tx_explicit(0, 8'd3, 0), psdu, TX_SENT, code);

    // Plan off
    set_plan_enable(1, 0);
    wait_us(1);
    transmit(tx_explicit(1, 8'd4, 1), psdu, TX_PLAN_OFF, code);
    set_plan_enable(1, 1);
    transmit_busy(tx_explicit(1, 8'd4, 0), psdu);
    check_frames_received();
  endtask

  // ------------------------------------------------------------------
  // Run: sweep

  task automatic run_sweep_test();
    rx_packet     p;
    real          t_start;
    byte unsigned psdu[$];
    rf_frame      f;
    bit [31:0]    d;
    nbr_t         n;
    int           frames_before;
    int           sweeps_before;
    longint       frame_end;
    byte unsigned tx_psdu[$];
    int           code;

    bring_up(0, 0);

    // The 50 kb/s frame of the transmit checks is on the air for most of this run, which leaves the
    // transmitter idle otherwise
    fork
      begin
        random_psdu(tx_psdu, 1);
        transmit(tx_explicit(2, 8'd77, 1, 0), tx_psdu, TX_SENT, code);
      end
      begin
        write_plan_memories(2);

        // The reset walk left no valid neighbor
        run_sweep(p, t_start);
        if (p != null && (p.beats.size() != 1 || p.beats[0] != 32'd0))
          fail($sformatf("sweep of an empty table has %0d beats, first 0x%08h", p.beats.size(), p.beats[0]));

        n = random_nbr(0, now_floor());
        for (int i = 0; i < 128; i++) begin
          n.eui[31:0] = $urandom;
          if (i % 32 == 0) n.plan = 2'(i / 32);
          n.dwell = (i == 77) ? 8'd0 : 8'd200;
          write_nbr(4 * i + 1, n);
        end
        listen_on(5);

        // Sweep while a frame is received, with random tready
        random_psdu(psdu, 4);
        f = rf_send(3, 5, 4, 32, psdu, 1);
        while (f.pos < f.bits.size() - 4) @(posedge clk_bb);
        rx_random = 1;
        rx_ready_pct = 12;
        run_sweep(p, t_start);
        check_sweep(p, t_start);
        wait_frame(f, 200);

        // A second start while one runs is ignored, and STATUS.sweep_busy shows the sweep
        sweeps_before = sweep_q.size();
        rx_ready_pct = 5;
        t_start = now_est(bb_cycle);
        reg_write(A_SWEEP, 32'd1);
        reg_read(A_STATUS, d);
        if (!d[2]) fail("STATUS.sweep_busy low while a slow sweep runs");
        reg_write(A_SWEEP, 32'd1);
        for (int i = 0; i < 600 && sweep_q.size() == sweeps_before; i++) wait_us(1);
        wait_us(40);
        if (sweep_q.size() != sweeps_before + 1)
          fail($sformatf("%0d sweep packets for two starts during one sweep", sweep_q.size() - sweeps_before));
        else check_sweep(sweep_q[sweeps_before], t_start);
        reg_read(A_STATUS, d);
        if (d[2]) fail("STATUS.sweep_busy high after the sweep");

        // A frame packet held back by tready finishes before the sweep packet
        rx_random = 0;
        rx_hold = 1;
        frames_before = frame_q.size();
        random_psdu(psdu, 4);
        f = rf_send(3, 5, 4, 32, psdu, 1);
        rf_wait(f);
        wait_us(30);
        sweeps_before = sweep_q.size();
        t_start = now_est(bb_cycle);
        reg_write(A_SWEEP, 32'd1);
        wait_us(2);
        rx_hold = 0;
        rx_random = 1;
        rx_ready_pct = 30;
        for (int i = 0; i < 300 && sweep_q.size() == sweeps_before; i++) wait_us(1);
        wait_frame(f, 50);
        if (sweep_q.size() > sweeps_before && frame_q.size() > frames_before) begin
          frame_end = frame_q[frames_before].cycles[frame_q[frames_before].cycles.size() - 1];
          if (frame_end > sweep_q[sweeps_before].cycles[0])
            fail("sweep packet started before the waiting frame packet");
          check_sweep(sweep_q[sweeps_before], t_start);
        end else begin
          fail("frame or sweep packet missing after the stall");
        end
        rx_random = 0;
      end
    join
    check_frames_received();
  endtask

  // ------------------------------------------------------------------
  // Run: rxlong

  task automatic wait_uses(int k, bit [2:0] uses, string what);
    bit [31:0] d;
    for (int i = 0; i < 1500; i++) begin
      read_slice(k, d);
      if (d[12:10] == uses) break;
    end
    if (d[12:10] != uses) fail($sformatf("%s: SLICE_STATE %0d keeps uses %03b", what, k, d[12:10]));
  endtask

  task automatic expect_receiving(int k, bit [9:0] channel, string what);
    bit [31:0] d;
    read_slice(k, d);
    if (d[9:0] != channel || d[12:10] != 3'b000 || !d[13])
      fail($sformatf("%s: SLICE_STATE %0d is 0x%08h, expected a frame in progress on %s without flags",
                     what, k, d, chan_str(channel[9:8], channel[7:0])));
  endtask

  // Frames at one rate and amplitude give the same energy on every slice and every window
  task automatic expect_energy(rf_frame f, int slice, bit [15:0] reference, string what);
    if (f.received == 0) return;
    if (f.slice != slice)
      fail($sformatf("%s: frame on %s reported by slice %0d, expected %0d", what, chan_str(f.plan, f.number),
                     f.slice, slice));
    if (real'(f.energy) > 1.04 * real'(reference) || real'(f.energy) < 0.96 * real'(reference))
      fail($sformatf("%s: energy %0d, expected %0d within 4%%", what, f.energy, reference));
  endtask

  task automatic frame_pair(bit [1:0] plan, bit [7:0] number, int slice, int first_bytes, bit [15:0] reference,
                            string what);
    byte unsigned psdu[$];
    rf_frame      f;
    for (int j = 0; j < 2; j++) begin
      random_psdu(psdu, first_bytes - 7 * j);
      embed_sfd(psdu, 3 + 2 * j);
      f = rf_send(plan, number, 4, 32 + 5 * j, psdu, 1);
      wait_frame(f);
      expect_energy(f, slice, reference, $sformatf("%s, frame %0d", what, j));
    end
  endtask

  // While slice 0 receives the long frame, slice 1 listens on the broadcast schedule, the unicast
  // listen moves to slice 2 and a CCA takes slice 3. Each of them then receives frames of its own.
  task automatic slices_beside_frame(bit [15:0] reference);
    byte unsigned psdu[$];
    int           code;

    bc_plan = 1;
    reg_write(A_BC_DWELL, {own_bsi, 6'd0, 2'd1, 8'd255});
    reg_write(A_SCHED_CTRL, 32'd3);
    wait_uses(1, 3'b010, "broadcast listen");
    expect_slice(1, {2'd1, 8'd3}, 3'b010, "broadcast listen beside a receiving slice");

    // Slices 0 and 1 are not free after the unicast clear, so the new channel goes to slice 2
    uc_plan = 2;
    reg_write(A_UC_SCHED, {22'd0, 2'd2, 8'd1});
    wait_uses(2, 3'b001, "unicast move");
    expect_receiving(0, {2'd3, 8'd5}, "slice 0 after the unicast move");
    expect_slice(1, {2'd1, 8'd3}, 3'b010, "broadcast listen after the unicast move");
    expect_slice(2, {2'd2, 8'd7}, 3'b001, "unicast listen moved");
    expect_slice(3, {2'd0, 8'd0}, 3'b000, "slice 3 after the unicast move");
    note("slice 0 receiving, 1 on the broadcast and 2 on the unicast schedule");

    fork
      frame_pair(1, 8'd3, 1, 24, reference, "broadcast slice");
      begin
        wait_us(37);
        frame_pair(2, 8'd7, 2, 21, reference, "unicast slice");
      end
    join

    // A long SETTLE holds the CCA on slice 3 while five frames arrive on its channel
    settle_us = 3500;
    reg_write(A_SETTLE, 32'(settle_us));
    fork
      begin
        random_psdu(psdu, 3);
        transmit(tx_explicit(0, 8'd1, 0), psdu, TX_SENT, code);
      end
      begin
        longint anchor;
        rf_frame f;
        wait_us(40);
        expect_slice(3, {2'd0, 8'd1}, 3'b100, "CCA beside three taken slices");
        // Start each frame two decimated samples further into the bit than the last. Each preamble has
        // exactly RX_MODE.preamble_bits bits, so the bit timing must lock within it.
        anchor = bb_cycle;
        for (int j = 0; j < 5; j++) begin
          while ((bb_cycle - anchor) % 400 != 80 * j) @(posedge clk_bb);
          random_psdu(psdu, 2 + j);
          embed_sfd(psdu, j);
          f = rf_send(0, 8'd1, 4, 16, psdu, 1);
          wait_frame(f);
          expect_energy(f, 3, reference, $sformatf("CCA slice, frame %0d", j));
        end
      end
    join
    settle_us = 4;
    reg_write(A_SETTLE, 32'(settle_us));

    // Back to the first channel, which the receiving slice 0 keeps
    uc_plan = 3;
    reg_write(A_UC_SCHED, {22'd0, 2'd3, 8'd1});
    reg_write(A_SCHED_CTRL, 32'd1);
    wait_uses(0, 3'b001, "unicast back on slice 0");
    expect_slice(0, {2'd3, 8'd5}, 3'b001, "unicast back on the receiving slice");
  endtask

  // Weak frames are received at RX_EBN0_DB. For a frame of amplitude A with spb samples per bit,
  // the noise in I and in Q has a standard deviation of A * sqrt(spb / (2 * Eb/N0)).
  localparam real RX_EBN0_DB     = 40.0;
  localparam real WEAK_AMPLITUDE = 200.0;

  function automatic real awgn_for(real amp, int rate, real ebn0_db);
    return amp * $sqrt(real'(samples_per_bit(rate)) / (2.0 * 10.0 ** (ebn0_db / 10.0)));
  endfunction

  function automatic void expect_slice_of(rf_frame f, int slice, string what);
    if (f.received != 0 && f.slice != slice)
      fail($sformatf("%s: frame on %s reported by slice %0d, expected %0d", what, chan_str(f.plan, f.number),
                     f.slice, slice));
  endfunction

  // Sleep until shortly before a long frame's last bit, so that the waiting thread does not wake on
  // every clock edge of it
  task automatic sleep_until_end(rf_frame f);
    real left_ns;
    left_ns = real'(f.bits.size() - f.pos) * real'(f.bit_span) * 4.0e-6 * period_ns - 50000.0;
    if (left_ns > 0.0) #(left_ns * 1ns);
  endtask

  // Start the second long frame, 300 ppm fast, on the broadcast channel once slice 1 has reported
  // its two frames there
  task automatic fast_frame_on_broadcast(output rf_frame f);
    byte unsigned psdu[$];
    int           taken;
    taken = 0;
    for (int i = 0; i < 10000 && taken < 2; i++) begin
      wait_us(1);
      taken = 0;
      foreach (rf_log[k]) if (rf_log[k].plan == 1 && rf_log[k].number == 3 && rf_log[k].received) taken++;
    end
    if (taken < 2) fail("slice 1 reports no two frames on 1/3 before the -300 ppm frame");
    random_psdu(psdu, 2047);
    embed_sfd(psdu, 1500);
    f = rf_send(1, 8'd3, 4, 32, psdu, 1, .ppm(-300));
    note("2047-byte frame started at -300 ppm on 1/3");
  endtask

  // With slices 0 and 1 receiving the long frames, a broadcast listen on 2/7 takes slice 2 and the
  // unicast listen, moved to 0/1, takes slice 3
  task automatic listen_beside_long_frames();
    bc_plan = 2;
    reg_write(A_BC_DWELL, {own_bsi, 6'd0, 2'd2, 8'd255});
    reg_write(A_SCHED_CTRL, 32'd3);
    wait_uses(2, 3'b010, "broadcast listen on 2/7");
    single_channel_plan(0, 8'd1, 503);
    uc_plan = 0;
    reg_write(A_UC_SCHED, {22'd0, 2'd0, 8'd1});
    wait_uses(3, 3'b001, "unicast listen on 0/1");
    expect_slice(2, {2'd2, 8'd7}, 3'b010, "broadcast listen beside two long frames");
    expect_slice(3, {2'd0, 8'd1}, 3'b001, "unicast listen beside two long frames");
  endtask

  // Weak frames in noise. Slice 2 takes a 256-byte frame whose symbol phase steps a quarter symbol
  // late every 256 bits, which the bit timing must recover before the next step. Slice 3 takes
  // 2-byte frames with a preamble of exactly RX_MODE.preamble_bits. Each starts between 0.38 and
  // 0.62 symbol off the bit grid of the frame before it, one sample later each time, so the bit
  // timing must move by about half a symbol within every preamble.
  task automatic weak_frames();
    byte unsigned psdu[$];
    rf_frame      stepped;
    rf_frame      f;
    longint       start;
    bit [31:0]    d;

    awgn_rms = awgn_for(WEAK_AMPLITUDE, 4, RX_EBN0_DB);
    random_psdu(psdu, 256);
    stepped = rf_send(2, 8'd7, 4, 32, psdu, 1, .amp(WEAK_AMPLITUDE), .step_first(64 + 256),
                      .step_every(256), .step_samples(samples_per_bit(4) / 4));
    note($sformatf("256-byte frame at Eb/N0 %0.0f dB with quarter-symbol steps on 2/7", RX_EBN0_DB));

    start = bb_cycle;
    for (int j = 0; j < 25; j++) begin
      while (bb_cycle < start) @(posedge clk_bb);
      random_psdu(psdu, 2);
      f = rf_send(0, 8'd1, 4, 16, psdu, 1, .amp(WEAK_AMPLITUDE));
      wait_frame(f);
      expect_slice_of(f, 3, $sformatf("weak frame %0d", j));

      // Start the next frame 70 symbols and 38 + j samples after this one
      start = f.start_cycle + 70 * 400 + 4 * (38 + j);
    end
    wait_frame(stepped);
    expect_slice_of(stepped, 2, "weak frame with timing steps");
    awgn_rms = 0.0;

    for (int k = 1; k < 4; k++) begin
      read_slice(k, d);
      if (d[23:16] != 0) fail($sformatf("SLICE_STATE %0d counts %0d dropped frames", k, d[23:16]));
    end

    // Unicast back on slice 0, broadcast off
    uc_plan = 3;
    reg_write(A_UC_SCHED, {22'd0, 2'd3, 8'd1});
    reg_write(A_SCHED_CTRL, 32'd1);
    wait_uses(0, 3'b001, "unicast back on slice 0");
  endtask

  task automatic run_rxlong();
    byte unsigned psdu[$];
    rf_frame      f;
    rf_frame      g;
    rf_frame      slow;
    rf_frame      fast;
    bit [31:0]    d;
    int           drops;
    bit [15:0]    reference;

    // Input noise between samples costs simulation time over the long frame, and the other runs
    // check it
    adc_noise_on = 0;
    awgn_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    bring_up();
    listen_on(5);
    single_channel_plan(1, 8'd3, 501);
    single_channel_plan(2, 8'd7, 502);

    // Energy reference on slice 0
    random_psdu(psdu, 5);
    f = rf_send(3, 5, 4, 32, psdu, 1);
    wait_frame(f);
    reference = f.energy;

    // Two full-length frames at the ends of the bit-rate tolerance. The slow one is about five bits
    // late at its end. The fast one starts on the broadcast channel once slice 1 is free again.
    random_psdu(psdu, 2047);
    embed_sfd(psdu, 1000);
    slow = rf_send(3, 5, 4, 32, psdu, 1, .ppm(300));
    note("2047-byte frame started at +300 ppm");
    while (slow.pos < slow.sfd_end_bit + 24) @(posedge clk_bb);
    fork
      slices_beside_frame(reference);
      fast_frame_on_broadcast(fast);
    join
    listen_beside_long_frames();
    weak_frames();
    sleep_until_end(slow);
    wait_frame(slow, 200);
    expect_energy(slow, 0, reference, "2047-byte frame at +300 ppm");

    // The energy is an average, so the window length leaves it unchanged. The preamble covers
    // two windows before the SFD ends. Slice 0 is retuned after each change, because a window
    // written in mid-block has no defined effect on the block in progress.
    foreach (energy_windows[k]) begin
      reg_write(A_ENERGY_CFG, 32'(energy_windows[k]));
      retune_listen(7);
      retune_listen(5);
      random_psdu(psdu, 2);
      f = rf_send(3, 5, 4, 40 + (2 << energy_windows[k]) / 10, psdu, 1);
      wait_frame(f);
      expect_energy(f, 0, reference, $sformatf("energy window %0d", energy_windows[k]));
    end
    reg_write(A_ENERGY_CFG, 32'd4);
    retune_listen(7);
    retune_listen(5);

    // Length 0 is dropped and counted
    read_slice(0, d);
    drops = d[23:16];
    random_psdu(psdu, 4);
    f = rf_send(3, 5, 4, 32, psdu, 0, 0);
    rf_wait(f);
    wait_us(60);
    read_slice(0, d);
    if (d[23:16] != 8'(drops + 1))
      fail($sformatf("SLICE_STATE.drops went from %0d to %0d after a frame of length 0", drops, d[23:16]));

    // A frame that finds the buffer still full is dropped
    rx_hold = 1;
    random_psdu(psdu, 40);
    f = rf_send(3, 5, 4, 32, psdu, 1);
    rf_wait(f);
    wait_us(30);
    random_psdu(psdu, 8);
    g = rf_send(3, 5, 4, 32, psdu, 0);
    rf_wait(g);
    wait_us(30);
    read_slice(0, d);
    if (d[23:16] != 8'(drops + 2))
      fail($sformatf("SLICE_STATE.drops %0d after a frame into a full buffer, expected %0d",
                     d[23:16], drops + 2));
    rx_hold = 0;
    wait_frame(f, 50);

    // The fast frame ends after the slow one
    wait_frame(fast, 200);
    expect_energy(fast, 1, reference, "2047-byte frame at -300 ppm");

    // The other rates, 50 kb/s in noise at RX_EBN0_DB
    for (int rate = 0; rate < 4; rate++) begin
      rx_rate = rate;
      reg_write(A_RX_MODE, {16'd100, 8'd16, 5'd0, 3'(rate)});
      awgn_rms = rate == 0 ? awgn_for(400.0, 0, RX_EBN0_DB) : 0.0;
      random_psdu(psdu, 3);
      f = rf_send(3, 5, rate, 32, psdu, 1);
      wait_frame(f, 100);
    end
    awgn_rms = 0.0;
    frame_on_cca_slice();
    check_frames_received();
  endtask

  // A CCA on slice 2, beside the unicast and broadcast listens, takes a 100 kb/s frame on 2/10 with
  // plan 2's own oscillator settings. The low 16 bits of that channel's word (-12.5 MHz) are close to a
  // third of a table step, where a fault in their update moves the slice off frequency by more than the
  // deviation for milliseconds. On the 3 MHz grid of the other channels the same fault only moves the phase.
  task automatic frame_on_cca_slice();
    byte unsigned psdu[$];
    rf_frame      f;
    int           code;

    bc_plan = 1;
    reg_write(A_BC_DWELL, {own_bsi, 6'd0, 2'd1, 8'd255});
    reg_write(A_SCHED_CTRL, 32'd3);
    wait_uses(1, 3'b010, "broadcast listen beside the unicast slice");
    plans[2].nco_base = nco_word(-13.5e6);
    plans[2].nco_step = nco_word(0.1e6);
    write_plan(2);
    rx_rate = 1;
    reg_write(A_RX_MODE, {16'd100, 8'd16, 5'd0, 3'd1});

    // Hold the CCA through the frame
    settle_us = 1000;
    reg_write(A_SETTLE, 32'(settle_us));
    fork
      begin
        random_psdu(psdu, 3);
        transmit(tx_explicit(2, 8'd10, 0), psdu, TX_SENT, code);
      end
      begin
        wait_us(40);
        expect_slice(2, {2'd2, 8'd10}, 3'b100, "CCA beside two listening slices");
        random_psdu(psdu, 2);
        f = rf_send(2, 8'd10, 1, 32, psdu, 1);
        wait_frame(f);
        expect_slice_of(f, 2, "100 kb/s frame on 2/10 on the CCA slice");
      end
    join
    settle_us = 4;
    reg_write(A_SETTLE, 32'(settle_us));
  endtask

  // ------------------------------------------------------------------
  // Runs: reset_bb, reset_ring, reset_both

  // Assert asynchronously, hold for the minimum of 8 clk_ring cycles
  task automatic pulse_reset(bit bb, bit ring, int length = 8);
    #3;
    if (bb) rst_bb_n = 1'b0;
    if (ring) rst_ring_n = 1'b0;
    repeat (length) @(posedge clk_ring);
    #4;
    if (ring) rst_ring_n = 1'b1;
    if (bb) begin
      // Note the release here, since a caller may look at it in this same time step
      bb_release_cycle = bb_cycle;
      rst_bb_n = 1'b1;
    end
  endtask

  // First energy reading after a reset. A carrier stays on one channel through a series of baseband
  // resets, and after each reset a CCA on a fresh slice reads it, with ENERGY_CFG at its reset value (a
  // block of four decimated samples). The CCA takes its reading on a tick of the time base, so moving the
  // request one cycle later from reset to reset leaves one cycle less for the first block. The CCA is busy
  // while the block is done in time and clear after that, apart from a few mixed results at the step. The
  // requests span more than a decimated sample, so the slice stops, and is reset, at every phase of its
  // decimation. A reset that leaves state behind moves a later block by a decimated sample, which shows as
  // a busy reading inside the clear run.
  //
  // The requests start 644 cycles after the release, once the configuration is written, at a point where
  // the first block ends just in time for the CCA.
  localparam int PHASE_FIRST = 644;
  localparam int PHASE_COUNT = 50;
  localparam int PHASE_EDGE  = 4;

  task automatic reset_phase_sweep();
    plan_t        saved_plans[4];
    rf_frame      carrier;
    byte unsigned psdu[$];
    bit [31:0]    d;
    longint       tlast;
    bit           aborted;
    int           energy;
    bit           busy[$];
    int           first_clear;
    int           clear_run;
    longint       loads[$];

    // Expected reading of the carrier by the rule of the energy scale
    energy = int'(32900.0 * (600.0 / 2047.0) * (600.0 / 2047.0));

    // Plan 0 keeps its reset values but for one channel at 0 Hz
    saved_plans = plans;
    plans[0] = '{enable: 1, count: 1, allowed: 0, list_base: 0, synth_base: 16'd0, synth_step: 16'd0,
                 nco_base: 24'd0, nco_step: 24'd0};
    carrier = rf_carrier(0, 8'd0, 400, 600.0);
    psdu = '{8'h5A};
    for (int k = 0; k < PHASE_COUNT + 2; k++) begin
      int threshold;
      int offset;

      // The sweep takes any energy as busy. The last two readings, taken where the first block is just done,
      // bracket its energy.
      threshold = k < PHASE_COUNT ? 0 : k == PHASE_COUNT ? energy * 95 / 100 : energy * 105 / 100;
      offset = k < PHASE_COUNT ? PHASE_FIRST + k : PHASE_FIRST;
      pulse_reset(1, 0);
      reg_write(A_PLAN, 32'h8000_0001);
      reg_write(A_RX_MODE, {16'd100, 8'd16, 5'd0, 3'd4});
      reg_write(A_CCA_WINDOW, 32'd3);
      if (threshold != 0) reg_write(A_CCA_CTRL, 32'(threshold));

      // Request a CCA. A clear one starts a frame, which the next reset cuts.
      while (bb_cycle - bb_release_cycle < offset - 23) @(posedge clk_bb);
      synth_q.delete();
      axis_send(tx_header(tx_explicit(0, 8'd0, 0)), psdu, -1, tlast, aborted, 1);
      wait_us(5);
      reg_read(A_TX_STATUS, d);
      if (synth_q.size() != 1) fail("no synth_load for a CCA after a reset");
      else loads.push_back(synth_q[0].cycle - bb_release_cycle);
      if (k > 0 && k < PHASE_COUNT && loads.size() > 1 &&
          loads[loads.size() - 1] != loads[loads.size() - 2] + 1)
        fail($sformatf("synth_load %0d cycles after the release, %0d after the one before",
                       loads[loads.size() - 1], loads[loads.size() - 1] - loads[loads.size() - 2]));
      if (d[3:0] != TX_BUSY && !(d[3:0] == TX_NONE && d[31:16] == 16'd0))
        fail($sformatf("TX_STATUS 0x%08h after a CCA", d));
      busy.push_back(d[3:0] == TX_BUSY);
    end

    // One step from busy to clear, then clear to the end
    first_clear = -1;
    clear_run = -1;
    for (int k = 0; k < PHASE_COUNT; k++) begin
      if (!busy[k] && first_clear < 0) first_clear = k;
      if (busy[k] && first_clear >= 0) begin
        if (k - first_clear > PHASE_EDGE)
          fail($sformatf("busy CCA at request %0d in the clear run from request %0d: %s", k, first_clear,
                         "a first energy reading a decimated sample early after the reset"));
        clear_run = -1;
      end else if (!busy[k] && clear_run < 0) begin
        clear_run = k;
      end
    end
    if (first_clear < 1 || clear_run < 0 || PHASE_COUNT - clear_run < 40)
      fail($sformatf("CCA readings after resets do not step once from busy to clear (first clear %0d, run from %0d)",
                     first_clear, clear_run));
    if (!busy[PHASE_COUNT] || busy[PHASE_COUNT + 1])
      fail($sformatf("first energy reading after a reset outside %0d to %0d, the carrier should read %0d",
                     energy * 95 / 100, energy * 105 / 100, energy));
    note($sformatf("%0d resets over %0d cycles of request time: busy up to %0d cycles, clear from %0d",
                   PHASE_COUNT + 2, PHASE_COUNT, PHASE_FIRST + first_clear - 1, PHASE_FIRST + clear_run));

    // Stop the carrier and leave the block reset
    plans = saved_plans;
    carrier.done = 1;
    pulse_reset(1, 0);
    check_after_bb_reset(0);
  endtask

  // After a baseband reset: the walk, the sticky bit and an empty table
  task automatic check_after_bb_reset(bit sweep_table);
    bit [31:0] d;
    longint    release_cycle;
    rx_packet  p;
    real       t_start;
    release_cycle = bb_release_cycle;
    foreach (nbrs[i]) nbrs[i].valid = 0;
    for (int p = 0; p < 4; p++) plans[p].enable = 0;
    do begin
      reg_read(A_STATUS, d);
      if (d[0] && bb_cycle - release_cycle < 512)
        fail($sformatf("STATUS.ready %0d cycles after the reset release", bb_cycle - release_cycle));
    end while (!d[0] && bb_cycle - release_cycle < 3000);
    if (!d[0]) fail("STATUS.ready stays low after the reset");
    reg_expect(A_RING_STATUS, 32'h0000_0003, 32'h0000_0001, "RING_STATUS after a baseband reset");
    reg_write(A_RING_STATUS, 32'h0000_0001);
    reg_expect(A_RING_STATUS, 32'h0000_0001, 32'h0000_0000, "RING_STATUS.bb_reset_seen after clearing");
    if (sweep_table) begin
      run_sweep(p, t_start);
      if (p != null && (p.beats.size() != 1 || p.beats[0] != 32'd0))
        fail($sformatf("sweep after the reset has %0d beats, trailer 0x%08h", p.beats.size(),
                       p.beats[p.beats.size() - 1]));
    end
  endtask

  // Every register of the baseband domain reads 0 after its reset, and STATUS shows only ready once
  // the walk is over. TX_STATUS and the time base are left to the callers.
  task automatic check_reset_values();
    bit [15:0] regs[$];
    regs = '{A_SCHED_CTRL, A_OWN_EUI_HI, A_OWN_EUI_LO, A_UC_SCHED, A_BC_SCHED, A_BC_DWELL, A_SLOTS,
             A_TX_LEAD, A_SETTLE, A_ALLOC_STAT, A_RX_MODE, A_SFD, A_ENERGY_CFG, A_CCA_CTRL,
             A_CCA_WINDOW, A_TX_MODE, A_PLAN_DATA_LO, A_PLAN_DATA_HI};
    for (int k = 0; k < 4; k++) regs.push_back(A_SLICE_STATE + 16'(k));
    for (int k = 0; k < 5; k++) regs.push_back(A_NBR_DATA + 16'(k));
    for (int k = 0; k < 32; k++) if (k % 8 != 7) regs.push_back(A_PLAN + 16'(k));
    foreach (regs[k]) reg_expect(regs[k], 32'hFFFF_FFFF, 32'd0, "value after the baseband reset");
    reg_expect(A_STATUS, 32'h0000_0007, 32'h0000_0001, "STATUS after the walk");
    note($sformatf("%0d registers read their reset values", regs.size() + 1));
  endtask

  // Reset in mid-traffic: a partial transmit frame, a partial receive packet, accesses during
  // the reset and a beat offered in the first cycle after it
  task automatic reset_in_traffic(bit ring_too);
    byte unsigned psdu[$];
    rf_frame      f;
    int           code;
    int           abandoned;
    bit [31:0]    d;
    longint       tlast;
    bit           aborted;
    int           status;

    listen_on(5);
    random_psdu(psdu, 4);
    rx_hold = 1;
    f = rf_send(3, 5, 4, 32, psdu, 2);
    rf_wait(f);
    wait_us(30);

    // Let a beat or two of the packet through, at random, and hold the rest
    rx_hold = 0;
    rx_random = 1;
    rx_ready_pct = 10;
    for (int i = 0; i < 200 && rx_cur == null; i++) @(posedge clk_bb);
    rx_hold = 1;
    abandoned = rx_abandoned;

    random_psdu(psdu, 64);
    transmit(tx_explicit(0, 8'd7, 1), psdu, -1, code, 3);
    if (code != -1) fail("partial transmit frame was not left open");
    // Hold this reset long enough for ring accesses inside it
    fork
      pulse_reset(1, ring_too, 60);
      begin
        wait_ring(3);
        if (!ring_too) begin
          reg_read(A_STATUS, d, ST_BB_RESET);
          reg_expect(A_RING_STATUS, 32'h0000_0002, 32'h0000_0002, "RING_STATUS.bb_in_reset during the reset");
        end
      end
    join
    rx_hold = 0;
    rx_random = 0;

    // A beat in the first cycle after the release: the plans are cleared, so PLAN_OFF
    synth_q.delete();
    dac_frames.delete();
    random_psdu(psdu, 3);
    fork
      axis_send(tx_header(tx_explicit(0, 8'd7, 1)), psdu, -1, tlast, aborted, 1);
      begin
        if (ring_too) begin
          // First byte at the third rising edge after rst_ring_n rises, the first the port accepts
          repeat (2) @(posedge clk_ring);
          @(negedge clk_ring);
          ring_access(1'b0, A_RING_ID, 32'd0, d, status, 0, 1);
          if (status != ST_OK || d != 32'h5753_0001)
            fail($sformatf("ring packet in the first accepted cycle after the reset: status %0d, data 0x%08h", status, d));
        end
        check_after_bb_reset(0);
      end
    join
    if (f.received != 0 && rx_abandoned == abandoned)
      note("frame packet left before the reset");
    else if (rx_abandoned == abandoned)
      fail("no receive packet was in progress at the reset");
    wait_us(5);
    reg_expect(A_TX_STATUS, 32'hFFFF_000F, {16'd1, 12'd0, 4'(TX_PLAN_OFF)},
               "TX_STATUS after the frame offered at the release");
    if (synth_q.size() != 0 || dac_frames.size() != 0 || dac_cur != null)
      fail("synthesizer or converter activity from a frame on a disabled plan");
    if (!ring_too) check_reset_values();
    rx_cur = null;
    for (int p = 0; p < 4; p++) plans[p].enable = 1;
    write_config(0);
    reg_write(A_CCA_CTRL, 32'd100);
    random_psdu(psdu, 1);
    transmit_busy(tx_explicit(0, 8'd7, 0), psdu);
  endtask

  // A ring reset alone leaves a frame in reception and a transmit untouched. The transmit is the 100 kb/s
  // frame with the Gaussian filter, which lasts through both ring resets.
  task automatic ring_reset_in_traffic();
    byte unsigned psdu[$];
    byte unsigned tx_psdu[$];
    rf_frame      f;
    int           code;
    tx_req_t      r;
    listen_on(5);
    r = tx_explicit(2, 8'd78, 1, 1);
    r.gfsk = 1;
    random_psdu(tx_psdu, 1);
    fork
      transmit(r, tx_psdu, TX_SENT, code);
      begin
        random_psdu(psdu, 4);
        f = rf_send(3, 5, 4, 32, psdu, 1);
        while (f.pos < f.bits.size() / 2) @(posedge clk_bb);
        pulse_reset(0, 1);
        wait_frame(f);
        wait_us(60);
        pulse_reset(0, 1);
      end
    join
  endtask

  task automatic run_reset(bit bb, bit ring);
    bit [31:0] d;
    bit [31:0] lead_old;
    bit [31:0] lead_new;
    bit [31:0] rdata;
    int        status;
    int        transfer;
    bit [31:0] first_data;
    int        first_status;
    int        first_misses;
    nbr_t      n_old;
    nbr_t      n_new;
    nbr_t      n_read;
    bit        table_access;

    bring_up(0, 0);
    first_misses = 0;
    if (bb) reset_in_traffic(ring);
    else ring_reset_in_traffic();

    // Length of one clean transfer in clk_ring cycles
    ring_latency_max = 0;
    reg_write(A_TX_LEAD, 32'd40);
    transfer = 8 + ring_latency_max + 8 + 2;
    note($sformatf("sweeping the reset over a transfer of %0d clk_ring cycles", transfer));

    for (int k = 0; k < transfer; k++) begin
      lead_old = 32'(16'h1111 * (k % 15 + 1));
      lead_new = ~lead_old & 32'h0000_FFFF;
      reg_write(A_TX_LEAD, lead_old);
      table_access = ring && !bb && k[0];
      if (table_access) begin
        n_old = random_nbr(0, now_floor());
        n_new = n_old;
        n_new.eui = ~n_old.eui;
        n_new.ts = ~n_old.ts;
        n_new.phase = ~n_old.phase;
        n_new.dwell = ~n_old.dwell;
        n_new.slot_at_ts = ~n_old.slot_at_ts;
        n_new.spare = ~n_old.spare;
        write_nbr(3, n_old);
        for (int b = 0; b < 5; b++) begin
          reg_write(A_NBR_DATA + 16'(b), nbr_bank(n_new, b));
          nbr_hold[b] = nbr_bank(n_new, b);
        end
      end else if (bb && k % 4 == 0) begin
        // Leave a valid record for the sweep after the reset to find gone
        write_nbr(3, random_nbr(0, now_floor()));
      end
      fork
        begin
          if (table_access) ring_access(1'b1, A_NBR_CMD, 32'h0001_0003, rdata, status);
          else ring_access(1'b1, A_TX_LEAD, lead_new, rdata, status);
        end
        begin
          wait_ring(k);
          pulse_reset(bb, ring);
          // A packet in the first clk_ring cycle that the ring port accepts after its reset: the
          // first byte is sampled at the third rising edge after rst_ring_n rises
          if (ring) begin
            repeat (2) @(posedge clk_ring);
            @(negedge clk_ring);
            ring_access(1'b0, A_RING_ID, 32'd0, first_data, first_status, 0, 1);
          end
        end
      join
      if (status == ST_UNMAPPED || status > ST_UNMAPPED || (status == -1 && !ring) ||
          (status == ST_BB_RESET && !bb))
        fail($sformatf("access cut by the reset at cycle %0d ended with status %0d", k, status));

      if (ring && (first_status != ST_OK || first_data != 32'h5753_0001)) begin
        if (first_misses == 0)
          note($sformatf("ring packet in the first cycle after the reset (cycle %0d): status %0d, 0x%08h",
                         k, first_status, first_data));
        first_misses++;
      end
      if (bb) begin
        check_after_bb_reset(k % 4 == 0);
        reg_read(A_TX_LEAD, d);
        if (d != 32'd0 && d != lead_new)
          fail($sformatf("TX_LEAD 0x%08h after a reset at cycle %0d", d, k));
        if (status == ST_BB_RESET && d != 32'd0)
          fail($sformatf("write answered BB_RESET but applied, cycle %0d", k));
      end else if (table_access) begin
        read_nbr(3, n_read);
        if (!nbr_equal(n_read, n_old) && !nbr_equal(n_read, n_new))
          fail($sformatf("record 3 half written by a ring reset at cycle %0d", k));
        else if (status == ST_OK && !nbr_equal(n_read, n_new))
          fail($sformatf("record write answered OK but not applied, cycle %0d", k));
        nbrs[3] = nbr_equal(n_read, n_new) ? n_new : n_old;
      end else begin
        reg_read(A_TX_LEAD, d);
        if (d != lead_old && d != lead_new)
          fail($sformatf("TX_LEAD 0x%08h after a ring reset at cycle %0d, neither old nor new", d, k));
        if (status == ST_OK && d != lead_new)
          fail($sformatf("TX_LEAD write answered OK but not applied, cycle %0d", k));
      end
    end

    if (first_misses != 0)
      fail($sformatf("a ring packet in the first accepted clk_ring cycle after rst_ring_n rose went unanswered %0d of %0d times",
                     first_misses, transfer));

    // Registers of the baseband domain survive a ring reset alone
    if (ring && !bb) reg_expect(A_SETTLE, 32'hFFFF_FFFF, 32'(settle_us), "SETTLE after ring resets");
    if (bb && !ring) reset_phase_sweep();
    if (bb) begin
      for (int p = 0; p < 4; p++) plans[p].enable = 1;
      write_config(0);
    end
    check_frames_received();
  endtask

  // ------------------------------------------------------------------
  // Run: testmode

  // With test_mode high the synchronizers are bypassed and a reset acts on the pin at once
  task automatic run_testmode();
    bit [31:0] d;

    test_mode = 1'b1;
    bring_up(0, 1);

    // Enable both schedules in one write, so that their listen requests meet
    single_channel_plan(3, 8'd5, 500);
    single_channel_plan(1, 8'd3, 501);
    uc_plan = 3;
    bc_plan = 1;
    reg_write(A_UC_SCHED, {22'd0, 2'd3, 8'd255});
    reg_write(A_BC_DWELL, {own_bsi, 6'd0, 2'd1, 8'd255});
    reg_write(A_SCHED_CTRL, 32'd3);
    wait_uses(1, 3'b010, "broadcast listen requested with the unicast one");
    expect_slice(0, {2'd3, 8'd5}, 3'b001, "unicast listen, served first");
    expect_slice(1, {2'd1, 8'd3}, 3'b010, "broadcast listen, served second");
    expect_slice(2, {2'd0, 8'd0}, 3'b000, "slice 2 beside the two listens");

    fork
      pulse_reset(1, 0, 40);
      begin
        wait_ring(2);
        reg_expect(A_RING_STATUS, 32'h0000_0002, 32'h0000_0002, "RING_STATUS.bb_in_reset in test mode");
        reg_read(A_STATUS, d, ST_BB_RESET);
        note("baseband reset seen on the ring side in test mode");
      end
    join
    reg_expect(A_RING_STATUS, 32'h0000_0002, 32'h0000_0000, "RING_STATUS.bb_in_reset after the release");
    check_after_bb_reset(1);
    check_time();
    for (int k = 0; k < 4; k++) expect_slice(k, {2'd0, 8'd0}, 3'b000, "slice after the reset");
    check_reset_values();
    check_frames_received();
  endtask

  // ------------------------------------------------------------------
  // Run: alloc

  task automatic find_slice(input bit [9:0] channel, input bit [2:0] uses, output int k);
    bit [31:0] d;
    k = -1;
    for (int s = 0; s < 4; s++) begin
      read_slice(s, d);
      if (d[9:0] == channel && d[12:10] == uses && k < 0) k = s;
    end
  endtask

  task automatic expect_slice(int k, bit [9:0] channel, bit [2:0] uses, string what);
    bit [31:0] d;
    read_slice(k, d);
    if (d[9:0] != channel || d[12:10] != uses)
      fail($sformatf("%s: SLICE_STATE %0d is channel %s uses %03b, expected %s uses %03b", what, k,
                     chan_str(d[9:8], d[7:0]), d[12:10], chan_str(channel[9:8], channel[7:0]), uses));
  endtask

  task automatic cca_async(tx_req_t r, int want);
    byte unsigned psdu[$];
    int code;
    random_psdu(psdu, 1);
    transmit(r, psdu, want, code);
  endtask

  // A CCA whose channel a carrier keeps busy
  task automatic cca_busy(tx_req_t r);
    byte unsigned psdu[$];
    random_psdu(psdu, 1);
    transmit_busy(r, psdu);
  endtask

  // Restart the unicast schedule, which requests its channel at once, and find the slice that takes it
  task automatic restart_listen(input bit [9:0] channel, output int k);
    reg_write(A_SCHED_CTRL, 32'd0);
    reg_write(A_SCHED_CTRL, 32'd1);
    for (int i = 0; i < 20; i++) begin
      find_slice(channel, 3'b001, k);
      if (k >= 0) break;
    end
    if (k < 0)
      fail($sformatf("no slice listens on %s after the schedule restart", chan_str(channel[9:8], channel[7:0])));
  endtask

  // Plan 0 with 32 channels, which sends every hash to channel 20
  task automatic alloc_plan();
    plans[0].allowed = 1;
    plans[0].list_base = 300;
    plan_mask[0] = '0;
    for (int c = 0; c < 32; c++) plan_mask[0][c] = 1;
    list_mem[300] = 8'd20;
    set_plan_enable(0, 0);
    wait_us(1);
    write_plan_memories(0);
    plans[0].enable = 1;
    write_plan(0);
  endtask

  // Every reject is reported by exactly one read of ALLOC_STAT (Control and status). Frames hold all four
  // slices, and a burst of CCA requests to a fifth channel meets no free slice and none that may be
  // preempted, so that each ends NO_SLICE, one result every few tens of cycles. The host reads ALLOC_STAT
  // back to back meanwhile, in random phase, and the rejects of all reads must add up to the burst. Plan 0
  // must have 32 channels, and every slice must be free.
  localparam int ALLOC_STAT_BURST = 1500;

  task automatic alloc_stat_burst();
    byte unsigned psdu[$];
    bit [31:0]    d;
    bit [31:0]    status0;
    bit [31:0]    status1;
    rf_frame      frames[4];
    longint       tlast_cycle;
    bit           aborted;
    bit           burst_done;
    int           reads;
    int           reported;
    int           nonzero;

    reg_write(A_SCHED_CTRL, 32'd0);

    // A CCA on each of channels 3, 5, 7 and 9 takes a slice while a 300 kb/s frame of 160 to 280 bytes is
    // on the air there, and the slice goes on receiving it after the CCA result
    reg_write(A_CCA_CTRL, 32'd100);
    settle_us = 5;
    reg_write(A_SETTLE, 32'd5);
    cca_window_us = 160;
    reg_write(A_CCA_WINDOW, 32'(cca_window_us));
    for (int j = 0; j < 4; j++) begin
      random_psdu(psdu, 160 + 40 * j);
      frames[j] = rf_send(0, 8'(3 + 2 * j), 4, 32, psdu, 1);
      wait_us(20);
      cca_async(tx_explicit(0, 8'(3 + 2 * j), 0), TX_BUSY);
      while (frames[j].pos < frames[j].sfd_end_bit + 4) @(posedge clk_bb);
    end
    for (int j = 0; j < 4; j++) begin
      read_slice(j, d);
      note($sformatf("slice %0d: channel %s, uses %03b, receiving %0d", j, chan_str(d[9:8], d[7:0]),
                     d[12:10], d[13]));
      if (!d[13]) fail($sformatf("slice %0d does not receive before the burst", j));
    end
    foreach (frames[j])
      if (frames[j].done) fail($sformatf("frame on channel %0d ended before the burst", frames[j].number));

    // The burst, with ALLOC_STAT read back to back beside it
    reg_read(A_TX_STATUS, status0);
    reg_read(A_ALLOC_STAT, d);
    reads = 0;
    reported = 0;
    nonzero = 0;
    burst_done = 0;
    fork
      begin
        for (int i = 0; i < ALLOC_STAT_BURST; i++) begin
          random_psdu(psdu, 1);
          axis_send(tx_header(tx_explicit(0, 8'd11, 0)), psdu, -1, tlast_cycle, aborted);
          if (aborted) fail($sformatf("request %0d of the burst aborted", i));
        end
        burst_done = 1;
      end
      while (!burst_done) begin
        wait_ring($urandom_range(0, 3));
        reg_read(A_ALLOC_STAT, d);
        reads++;
        reported += int'(d[15:8]);
        if (d[15:8] != 0) nonzero++;
        if (d[15:8] == 8'hFF) fail("ALLOC_STAT.rejects saturated between two reads");
      end
    join

    // The last result, and the read after the burst
    do begin
      reg_read(A_STATUS, d);
    end while (d[1]);
    reg_read(A_ALLOC_STAT, d);
    reads++;
    reported += int'(d[15:8]);
    reg_read(A_TX_STATUS, status1);
    note($sformatf("%0d rejects in %0d reads of ALLOC_STAT (%0d not 0), for %0d requests", reported, reads,
                   nonzero, ALLOC_STAT_BURST));
    if (status1[3:0] != 4'(TX_NO_SLICE))
      fail($sformatf("TX_STATUS.code %0d after the burst, expected NO_SLICE", status1[3:0]));
    if (status1[31:16] != status0[31:16] + 16'(ALLOC_STAT_BURST))
      fail($sformatf("TX_STATUS.count went from %0d to %0d over %0d requests", status0[31:16], status1[31:16],
                     ALLOC_STAT_BURST));
    if (reported != ALLOC_STAT_BURST)
      fail($sformatf("the reads of ALLOC_STAT report %0d rejects, expected %0d", reported, ALLOC_STAT_BURST));
    if (reads < 100) fail($sformatf("only %0d reads of ALLOC_STAT met the burst", reads));
  endtask

  task automatic run_alloc();
    byte unsigned psdu[$];
    bit [31:0]    d;
    bit [15:0]    slot;
    bit [15:0]    bc;
    int           k;
    int           code;
    rf_frame      frames[4];
    rf_frame      carrier;
    hop_t         hx;
    int           uc_slice;
    bit [31:0]    rejects;
    plan_t        next_plan;

    bring_up(0, 0);
    alloc_plan();
    reg_write(A_UC_SCHED, {22'd0, 2'd0, 8'd1});
    reg_write(A_SCHED_CTRL, 32'd1);
    for (int i = 0; i < 1500; i++) begin
      read_slice(0, d);
      if (d[10]) break;
    end
    expect_slice(0, {2'd0, 8'd20}, 3'b001, "unicast listen");
    for (int s = 1; s < 4; s++) begin
      read_slice(s, d);
      if (d[12:10] != 0) fail($sformatf("SLICE_STATE %0d has uses %03b with one listen", s, d[12:10]));
    end
    note("listening on 0/20");

    // Reuse: a CCA on the listening channel joins slice 0. Carriers keep the CCA channels busy, so that
    // no frame is sent.
    reg_write(A_CCA_CTRL, 32'd100);
    settle_us = 30;
    reg_write(A_SETTLE, 32'd30);
    fork
      cca_busy(tx_explicit(0, 8'd20, 0));
      begin
        wait_us(12);
        expect_slice(0, {2'd0, 8'd20}, 3'b101, "CCA on the listened channel");
        read_slice(1, d);
        if (d[12:10] != 0) fail("CCA on a listened channel took a second slice");
      end
    join

    // Same number, other plan: a free slice, never slice 0
    fork
      cca_busy(tx_explicit(1, 8'd20, 0));
      begin
        wait_us(12);
        expect_slice(0, {2'd0, 8'd20}, 3'b001, "listen beside a CCA on 1/20");
        expect_slice(1, {2'd1, 8'd20}, 3'b100, "CCA on plan 1 channel 20");
      end
    join

    // A slice moved from a quiet channel to a busy one reports busy
    settle_us = 5;
    reg_write(A_SETTLE, 32'd5);
    carrier = rf_carrier(1, 8'd26, 20, 600.0);
    wait_us(5);
    cca_async(tx_explicit(1, 8'd26, 0), TX_BUSY);
    expect_slice(1, {2'd1, 8'd26}, 3'b000, "slice moved onto the busy channel");
    rf_wait(carrier);

    // Transmit lead with a slot boundary inside it
    tx_lead = 16'd200;
    reg_write(A_TX_LEAD, 32'd200);
    timed_unicast(40, 100, 1);
    tx_lead = 16'd40;
    reg_write(A_TX_LEAD, 32'd40);

    // A CCA slice is not retuned by a new unicast result before its CCA result. A CCA joins the slice of
    // the unicast schedule on plan 1, and the schedule then restarts on plan 0, whose channel differs.
    uc_plan = 1;
    reg_write(A_UC_SCHED, {22'd0, 2'd1, 8'd1});
    reg_write(A_SCHED_CTRL, 32'd0);
    reg_write(A_SCHED_CTRL, 32'd1);
    read_slots(slot, bc);
    hx = hop_channel(1, uc_hash(slot, own_eui));
    note($sformatf("unicast slot %0d on %s", slot, chan_str(hx.plan, hx.number)));
    wait_us(5);
    find_slice({hx.plan, hx.number}, 3'b001, uc_slice);
    if (uc_slice < 0) fail($sformatf("no slice listens on %s", chan_str(hx.plan, hx.number)));
    settle_us = 60;
    reg_write(A_SETTLE, 32'd60);
    carrier = rf_carrier(1, hx.number, 30, 600.0);
    fork
      cca_async(tx_explicit(1, hx.number, 0), TX_BUSY);
      begin
        wait_us(10);
        if (uc_slice >= 0)
          expect_slice(uc_slice, {hx.plan, hx.number}, 3'b101, "CCA on the channel of the unicast schedule");
        uc_plan = 0;
        reg_write(A_UC_SCHED, {22'd0, 2'd0, 8'd1});
        reg_write(A_SCHED_CTRL, 32'd0);
        reg_write(A_SCHED_CTRL, 32'd1);
        wait_us(5);
        if (uc_slice >= 0)
          expect_slice(uc_slice, {hx.plan, hx.number}, 3'b100, "CCA slice after a new unicast result");
      end
    join
    rf_wait(carrier);
    settle_us = 5;
    reg_write(A_SETTLE, 32'd5);

    // Preemption: frames hold three slices, the CCA takes the listening one
    uc_plan = 0;
    reg_write(A_UC_SCHED, {22'd0, 2'd0, 8'd1});
    restart_listen({2'd0, 8'd20}, uc_slice);
    cca_window_us = 160;
    reg_write(A_CCA_WINDOW, 32'(cca_window_us));
    for (int j = 0, c = 3; j < 3; j++, c += 2) begin
      random_psdu(psdu, 28 - 8 * j);
      frames[j] = rf_send(0, 8'(c), 4, 32, psdu, 1);
      wait_us(20);
      cca_async(tx_explicit(0, 8'(c), 0), TX_BUSY);
      while (frames[j].pos < frames[j].sfd_end_bit + 4) @(posedge clk_bb);
    end
    cca_window_us = 8;
    reg_write(A_CCA_WINDOW, 32'd8);
    fork
      cca_busy(tx_explicit(0, 8'd1, 0));
      begin
        wait_us(3);
        if (uc_slice >= 0) expect_slice(uc_slice, {2'd0, 8'd1}, 3'b100, "preempted listening slice");
      end
    join

    // Rejection: all four slices receive
    reg_read(A_ALLOC_STAT, rejects);
    restart_listen({2'd0, 8'd20}, uc_slice);
    random_psdu(psdu, 4);
    frames[3] = rf_send(0, 8'd20, 4, 32, psdu, 2);
    while (frames[3].pos < frames[3].sfd_end_bit + 8) @(posedge clk_bb);
    for (int j = 0; j < 4; j++) begin
      read_slice(j, d);
      note($sformatf("slice %0d: channel %s, uses %03b, receiving %0d", j, chan_str(d[9:8], d[7:0]),
                     d[12:10], d[13]));
    end
    cca_async(tx_explicit(0, 8'd11, 0), TX_NO_SLICE);
    reg_read(A_ALLOC_STAT, d);
    if (d[15:8] == 0) fail("ALLOC_STAT.rejects 0 after a CCA with every slice receiving");
    if (d[1:0] > 1) fail($sformatf("ALLOC_STAT.commit_cycles %0d", d[1:0]));
    reg_read(A_ALLOC_STAT, d);
    if (d[15:8] != 0) fail("ALLOC_STAT.rejects not cleared by the read");
    for (int j = 0; j < 3; j++) wait_frame(frames[j], 200);
    rf_wait(frames[3]);
    wait_us(20);

    // A plan changed with its enable cleared: requests see old or new data, never a mix
    reg_write(A_SCHED_CTRL, 32'd0);
    plan_alt[1] = plans[1];
    plan_alt_on[1] = 1;
    next_plan = plans[1];
    next_plan.count = 20;
    next_plan.synth_base = 16'h3800;
    next_plan.synth_step = 16'h0107;
    next_plan.nco_base = nco_word(-7.5e6);
    fork
      for (int j = 0; j < 8; j++) begin
        random_psdu(psdu, 1);
        transmit_busy(tx_explicit(1, 8'd7, 0), psdu);
        wait_us(6);
      end
      begin
        wait_us(20);
        set_plan_enable(1, 0);
        wait_us(1);
        plans[1] = next_plan;
        plans[1].enable = 0;
        write_plan(1);
        wait_us(40);
        reg_write(A_PLAN + 8, {1'b1, 6'd0, 9'(next_plan.allowed), 7'd0, 9'(next_plan.count)});
        plans[1].enable = 1;
      end
    join
    plan_alt_on[1] = 0;
    set_plan_enable(1, 0);
    wait_us(1);
    random_psdu(psdu, 1);
    transmit(tx_explicit(1, 8'd7, 1), psdu, TX_PLAN_OFF, code);
    set_plan_enable(1, 1);
    transmit_busy(tx_explicit(1, 8'd7, 0), psdu);
    check_frames_received();

    // Rejects and reads of ALLOC_STAT that meet
    alloc_stat_burst();
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    errors = 0;
    bb_cycle = 0;
    ring_cycle = 0;
    bb_release_cycle = 0;
    bb_reset_cycles = 0;
    ring_reset_cycles = 0;
    ring_resets = 0;
    ring_release_cycle = 0;
    ring_rx_count = 0;
    ring_packets = 0;
    ring_latency_max = 0;
    adc_count = 0;
    adc_noise = 32'h2545_F491;
    adc_noise_on = 1;
    build_cos_table();
    rx_random = 0;
    rx_ready_pct = 50;
    rx_hold = 0;
    rx_cur = null;
    rx_stalled = 0;
    rx_abandoned = 0;
    bb_outputs_judged = 0;
    ring_outputs_judged = 0;
    dac_sample_cycle = -1000;
    dac_cur = null;
    tx_gap_random = 0;
    tx_latency_worst = 0;
    tx_latency_count = 0;
    sweep_span_cycles = 0;
    list_alt_on = 0;
    plan_alt_on = '{default: 0};
    nbr_hold_known = '{default: 0};
    clk_bb = 1'b0;
    clk_ring = 1'b0;
    rst_bb_n = 1'b0;
    rst_ring_n = 1'b0;
    adc_i = '0;
    adc_q = '0;
    adc_valid = 1'b0;
    tx_axis_tdata = '0;
    tx_axis_tkeep = '0;
    tx_axis_tlast = 1'b0;
    tx_axis_tvalid = 1'b0;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    void'($urandom(seed));
    // A ring period slightly off 50 ns walks its edges across clk_bb
    ring_period_ns = 50.04;
    case (test_name)
      "rxlong":  watchdog_ns = 80_000_000;
      "alloc":   watchdog_ns = 30_000_000;
      default:   watchdog_ns = 20_000_000;
    endcase
    $display("wisun_bb_tb: test %s, seed %0d, clk_bb %0.3f ns", test_name, seed, period_ns);
    start_clocks();

    fork
      begin
        #(watchdog_ns * 1ns);
        $display("BENCH FAIL watchdog after %0d ns in test %s", watchdog_ns, test_name);
        $error("watchdog");
        $finish;
      end
    join_none

    case (test_name)
      "workload":   run_workload();
      "hop":        run_hop();
      "tx":         run_tx();
      "sweep":      run_sweep_test();
      "rxlong":     run_rxlong();
      "reset_bb":   run_reset(1, 0);
      "reset_ring": run_reset(0, 1);
      "reset_both": run_reset(1, 1);
      "alloc":      run_alloc();
      "testmode":   run_testmode();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    wait_us(5);
    note($sformatf("done at %0d clk_bb cycles, %0d mismatches", bb_cycle, errors));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches in test %s", errors, test_name);
      $error("bench failed");
    end
    $finish;
  end

endmodule
