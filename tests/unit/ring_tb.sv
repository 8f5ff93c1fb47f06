// Register ring unit testbench
`timescale 1ns / 1ps

module ring_tb;
  import wisun_pkg::*;

  localparam int N_SLICES = 4;
  localparam real BB_HALF_NS = 4.1635;
  localparam real RING_HALF_NS = 25.0;
  localparam int FORWARD_LATENCY = 2;
  localparam int LIMIT_PLAIN = 40;
  localparam int LIMIT_TABLE = 160;

  localparam logic [2:0] ST_OK       = 3'd0;
  localparam logic [2:0] ST_BB_RESET = 3'd1;
  localparam logic [2:0] ST_UNMAPPED = 3'd2;

  // Clocks
  // 6 clk_bb periods are 38 ps shorter than one clk_ring period, so the
  // phase between the two drifts through a whole clk_bb period every 220
  // clk_ring cycles.
  logic clk_bb = 1'b0;
  logic clk_ring = 1'b0;

  always #(BB_HALF_NS) clk_bb = !clk_bb;
  always #(RING_HALF_NS) clk_ring = !clk_ring;

  // Resets
  logic rst_bb_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic bb_rst_n;
  logic ring_rst_n;
  logic bb_alive_ring_n;

  reset_sync u_reset_sync_bb (
    .clk       (clk_bb),
    .rst_in_n  (rst_bb_n),
    .test_mode (1'b0),
    .rst_out_n (bb_rst_n)
  );

  reset_sync u_reset_sync_ring (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (1'b0),
    .rst_out_n (ring_rst_n)
  );

  reset_sync u_reset_sync_bb_ring (
    .clk       (clk_ring),
    .rst_in_n  (rst_bb_n),
    .test_mode (1'b0),
    .rst_out_n (bb_alive_ring_n)
  );

  // Ring ports
  logic [7:0] ring_in_data = 8'h00;
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic       ring_out_valid;

  // Internal connections
  logic        ring_req_valid;
  logic        ring_req_write;
  logic [15:0] ring_req_addr;
  logic [31:0] ring_req_wdata;
  logic        ring_rsp_valid;
  logic [31:0] ring_rsp_rdata;
  logic [2:0]  ring_rsp_status;
  logic        cfg_req;
  logic        cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_unmapped;

  bb_config_t              config_bb;
  plan_cfg_t [N_PLANS-1:0] plan_cfg;

  // Status inputs driven by the testbench
  logic                     init_done;
  logic                     tx_busy = 1'b0;
  logic                     sweep_busy = 1'b0;
  logic [39:0]              now_us;
  logic [15:0]              uc_slot = 16'h0000;
  logic [15:0]              bc_slot = 16'h0000;
  logic [3:0]               tx_status_code = 4'd0;
  logic [15:0]              tx_count = 16'd0;
  logic [1:0]               alloc_commit_cycles = 2'd0;
  logic [7:0]               alloc_rejects = 8'd0;
  logic                     alloc_stat_clear;
  channel_t [N_SLICES-1:0]  slice_channel = '0;
  logic [N_SLICES-1:0][2:0] slice_uses = '0;
  logic [N_SLICES-1:0]      slice_receiving = '0;
  logic [N_SLICES-1:0][7:0] slice_drops = '0;

  logic         tbl_req_valid;
  logic         tbl_req_ready;
  logic [1:0]   tbl_req_kind;
  logic [8:0]   tbl_req_index;
  logic         tbl_req_list;
  logic [159:0] tbl_req_wdata;
  logic         tbl_done;
  logic [159:0] tbl_rdata;
  logic         sweep_start;

  // Units under test
  ring_node u_ring_node (
    .clk            (clk_ring),
    .rst_n          (ring_rst_n),
    .bb_alive_n     (bb_alive_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .req_valid      (ring_req_valid),
    .req_write      (ring_req_write),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .rsp_valid      (ring_rsp_valid),
    .rsp_rdata      (ring_rsp_rdata),
    .rsp_status     (ring_rsp_status)
  );

  ring_bridge u_ring_bridge (
    .clk_ring     (clk_ring),
    .ring_rst_n   (ring_rst_n),
    .bb_alive_n   (bb_alive_ring_n),
    .req_valid    (ring_req_valid),
    .req_write    (ring_req_write),
    .req_addr     (ring_req_addr),
    .req_wdata    (ring_req_wdata),
    .rsp_valid    (ring_rsp_valid),
    .rsp_rdata    (ring_rsp_rdata),
    .rsp_status   (ring_rsp_status),
    .clk_bb       (clk_bb),
    .bb_rst_n     (bb_rst_n),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .cfg_unmapped (cfg_unmapped)
  );

  config_registers #(
    .N_SLICES (N_SLICES)
  ) u_config_registers (
    .clk                 (clk_bb),
    .rst_n               (bb_rst_n),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .cfg_unmapped        (cfg_unmapped),
    .config_bb           (config_bb),
    .plan_cfg            (plan_cfg),
    .init_done           (init_done),
    .tx_busy             (tx_busy),
    .sweep_busy          (sweep_busy),
    .now_us              (now_us),
    .uc_slot             (uc_slot),
    .bc_slot             (bc_slot),
    .tx_status_code      (tx_status_code),
    .tx_count            (tx_count),
    .alloc_commit_cycles (alloc_commit_cycles),
    .alloc_rejects       (alloc_rejects),
    .alloc_stat_clear    (alloc_stat_clear),
    .slice_channel       (slice_channel),
    .slice_uses          (slice_uses),
    .slice_receiving     (slice_receiving),
    .slice_drops         (slice_drops),
    .tbl_req_valid       (tbl_req_valid),
    .tbl_req_ready       (tbl_req_ready),
    .tbl_req_kind        (tbl_req_kind),
    .tbl_req_index       (tbl_req_index),
    .tbl_req_list        (tbl_req_list),
    .tbl_req_wdata       (tbl_req_wdata),
    .tbl_done            (tbl_done),
    .tbl_rdata           (tbl_rdata),
    .sweep_start         (sweep_start)
  );

  // Error count
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ns: %s", $realtime, message);
  endtask

  // Time base model
  logic        time_load = 1'b0;
  logic [39:0] time_value = 40'd0;

  always_ff @(posedge clk_bb or negedge bb_rst_n) begin
    if (!bb_rst_n) begin
      now_us <= '0;
    end else if (time_load) begin
      now_us <= time_value;
    end else begin
      now_us <= now_us + 40'd1;
    end
  end

  // Hop engine table responder
  // It walks the table after every baseband reset, takes a request when
  // ready (randomly withheld), answers after 1 to 6 cycles plus a settable
  // extra delay and applies a write whole in the cycle of tbl_done.
  logic [159:0] nbr_mem [512];
  logic [63:0]  mask_mem [64];
  logic [63:0]  list_mem [64];
  int           nbr_writes [512];
  int           table_requests = 0;
  logic [9:0]   walk_index;
  logic         responder_busy;
  int           responder_delay;
  logic [1:0]   held_kind;
  logic [8:0]   held_index;
  logic         held_list;
  logic [159:0] held_wdata;
  logic         ready_chance = 1'b1;
  int           responder_extra = 0;

  assign tbl_req_ready = init_done && !responder_busy && ready_chance;

  always @(posedge clk_bb) begin
    ready_chance <= ($urandom_range(0, 3) != 0);
  end

  always_ff @(posedge clk_bb or negedge bb_rst_n) begin
    if (!bb_rst_n) begin
      init_done      <= 1'b0;
      walk_index     <= '0;
      responder_busy <= 1'b0;
      tbl_done       <= 1'b0;
    end else begin
      tbl_done <= 1'b0;
      if (!init_done) begin
        nbr_mem[walk_index[8:0]] <= '0;
        walk_index <= walk_index + 10'd1;
        if (walk_index == 10'd511) begin
          init_done <= 1'b1;
        end
      end
      if (tbl_req_valid && !init_done) begin
        fail("table request during the reset walk");
      end
      if (tbl_req_valid && tbl_req_ready) begin
        responder_busy  <= 1'b1;
        responder_delay <= $urandom_range(0, 5) + responder_extra;
        held_kind       <= tbl_req_kind;
        held_index      <= tbl_req_index;
        held_list       <= tbl_req_list;
        held_wdata      <= tbl_req_wdata;
        table_requests  <= table_requests + 1;
      end else if (responder_busy) begin
        if (responder_delay == 0) begin
          responder_busy <= 1'b0;
          tbl_done       <= 1'b1;
          tbl_rdata      <= {$urandom, $urandom, $urandom, $urandom, $urandom};
          case (held_kind)
            TBL_NBR_READ: begin
              tbl_rdata <= nbr_mem[held_index];
            end
            TBL_NBR_WRITE: begin
              nbr_mem[held_index]    <= held_wdata;
              nbr_writes[held_index] <= nbr_writes[held_index] + 1;
            end
            TBL_PLAN_READ: begin
              tbl_rdata[63:0] <= held_list ? list_mem[held_index[5:0]] : mask_mem[held_index[5:0]];
            end
            default: begin
              if (held_list) begin
                list_mem[held_index[5:0]] <= held_wdata[63:0];
              end else begin
                mask_mem[held_index[5:0]] <= held_wdata[63:0];
              end
            end
          endcase
        end else begin
          responder_delay <= responder_delay - 1;
        end
      end
    end
  end

  // Pulse and access counters
  int stat_clears = 0;
  int sweep_starts = 0;
  int node_requests = 0;
  int tx_lead_writes = 0;
  int abandoned_accesses = 0;

  // The statistics walk: the counters change in every cycle, and the values of the cycle in which the clear
  // is high are kept, which the read must return
  logic        stat_walk = 1'b0;
  logic [9:0]  stat_at_clear;

  always @(posedge clk_bb) begin
    if (stat_walk) begin
      alloc_rejects       <= alloc_rejects + 8'd1;
      alloc_commit_cycles <= alloc_commit_cycles + 2'd1;
    end
  end

  always @(posedge clk_bb) begin
    if (alloc_stat_clear) begin
      stat_clears++;
      stat_at_clear = {alloc_rejects, alloc_commit_cycles};
    end
    if (sweep_start) begin
      sweep_starts++;
    end
    if (cfg_req && cfg_write && (cfg_addr == 16'h010A)) begin
      tx_lead_writes++;
    end
    if (u_ring_bridge.bb_busy && cfg_ack && (u_ring_bridge.abandoned || !u_ring_bridge.request_seen)) begin
      abandoned_accesses++;
    end
    if (config_bb.cca_carrier_sense !== 1'b0) begin
      fail("cca_carrier_sense is not 0");
    end
  end

  always @(posedge clk_ring) begin
    if (ring_req_valid) begin
      node_requests++;
    end
  end

  // Ring monitors
  typedef struct {
    logic [7:0] bytes [8];
    int         first;
    int         last;
  } packet_t;

  packet_t    out_queue [$];
  packet_t    collecting;
  int         collected = 0;
  int         partial_packets = 0;
  int         ring_cycle = 0;
  int         in_first = 0;
  int         in_last = 0;
  logic       in_valid_before = 1'b0;

  always @(posedge clk_ring) begin
    ring_cycle <= ring_cycle + 1;
    in_valid_before <= ring_in_valid;
    if (ring_in_valid && !in_valid_before) begin
      in_first <= ring_cycle;
    end
    if (ring_in_valid) begin
      in_last <= ring_cycle;
    end
    if (ring_out_valid) begin
      if (collected == 0) begin
        collecting.first = ring_cycle;
      end
      collecting.bytes[collected] = ring_out_data;
      collected = collected + 1;
      if (collected == 8) begin
        collecting.last = ring_cycle;
        out_queue.push_back(collecting);
        collected = 0;
      end
    end else if (collected != 0) begin
      partial_packets++;
      collected = 0;
    end
  end

  // Host driver
  // A flag releases a reset ahead of the first byte, so the packet starts
  // in the first clk_ring cycle that the specification allows: its first
  // byte is sampled at the third edge after rst_ring_n rises.
  task automatic send_packet(input logic [7:0] bytes [8], input bit release_ring, input bit release_bb);
    if (release_ring || release_bb) begin
      @(posedge clk_ring);
      #1;
      if (release_ring) begin
        rst_ring_n = 1'b1;
      end
      if (release_bb) begin
        rst_bb_n = 1'b1;
      end
    end
    if (release_ring) begin
      @(posedge clk_ring);
    end
    for (int i = 0; i < 8; i++) begin
      @(posedge clk_ring);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[i];
    end
    @(posedge clk_ring);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  function automatic void request_bytes(input logic [7:0] hop, input logic write, input logic [15:0] addr,
                                        input logic [31:0] data, output logic [7:0] bytes [8]);
    bytes[0] = hop;
    bytes[1] = {7'd0, write};
    bytes[2] = addr[15:8];
    bytes[3] = addr[7:0];
    bytes[4] = data[31:24];
    bytes[5] = data[23:16];
    bytes[6] = data[15:8];
    bytes[7] = data[7:0];
  endfunction

  int max_latency = 0;

  // Wait for the response of the request just sent and check its frame
  task automatic take_response(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                               input int limit, output logic [2:0] status, output logic [31:0] rdata);
    packet_t packet;
    int      waited;
    int      latency;
    waited = 0;
    while (out_queue.size() == 0 && waited < limit + 20) begin
      @(posedge clk_ring);
      waited++;
    end
    #1;
    if (out_queue.size() == 0) begin
      fail($sformatf("no response to %s of 0x%04h", write ? "write" : "read", addr));
      status = 3'd7;
      rdata = 32'd0;
      return;
    end
    packet = out_queue.pop_front();
    status = packet.bytes[1][6:4];
    rdata = {packet.bytes[4], packet.bytes[5], packet.bytes[6], packet.bytes[7]};
    latency = packet.last - in_last;
    if (latency > max_latency && limit == LIMIT_PLAIN) begin
      max_latency = latency;
    end
    if (latency > limit) begin
      fail($sformatf("response to 0x%04h after %0d clk_ring cycles, limit %0d", addr, latency, limit));
    end
    if (packet.bytes[0] != 8'h00 || packet.bytes[1][7] != 1'b1 || packet.bytes[1][3:0] != {3'd0, write}) begin
      fail($sformatf("bad response header %02h %02h for 0x%04h", packet.bytes[0], packet.bytes[1], addr));
    end
    if ({packet.bytes[2], packet.bytes[3]} != addr) begin
      fail($sformatf("response address %02h%02h for 0x%04h", packet.bytes[2], packet.bytes[3], addr));
    end
    if (write && rdata != wdata) begin
      fail($sformatf("write data echo %08h for %08h at 0x%04h", rdata, wdata, addr));
    end
  endtask

  task automatic ring_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                             input int limit, input bit release_ring, input bit release_bb,
                             output logic [2:0] status, output logic [31:0] rdata);
    logic [7:0] bytes [8];
    request_bytes(8'h00, write, addr, wdata, bytes);
    out_queue.delete();
    send_packet(bytes, release_ring, release_bb);
    take_response(write, addr, wdata, limit, status, rdata);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data, input logic [2:0] expect_status);
    logic [2:0]  status;
    logic [31:0] rdata;
    ring_access(1'b1, addr, data, LIMIT_PLAIN, 1'b0, 1'b0, status, rdata);
    if (status != expect_status) begin
      fail($sformatf("write 0x%04h status %0d, expected %0d", addr, status, expect_status));
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data, input logic [2:0] expect_status);
    logic [2:0] status;
    ring_access(1'b0, addr, 32'd0, LIMIT_PLAIN, 1'b0, 1'b0, status, data);
    if (status != expect_status) begin
      fail($sformatf("read 0x%04h status %0d, expected %0d", addr, status, expect_status));
    end
  endtask

  task automatic reg_check(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data, ST_OK);
    if (data != expected) begin
      fail($sformatf("read 0x%04h = %08h, expected %08h", addr, data, expected));
    end
  endtask

  task automatic table_command(input logic [15:0] addr, input logic [31:0] data);
    logic [2:0]  status;
    logic [31:0] rdata;
    ring_access(1'b1, addr, data, LIMIT_TABLE, 1'b0, 1'b0, status, rdata);
    if (status != ST_OK) begin
      fail($sformatf("table command 0x%04h status %0d", addr, status));
    end
  endtask

  // Read-write registers and their defined bits
  logic [31:0] rw_mask [logic [15:0]];
  logic [31:0] shadow [logic [15:0]];

  task automatic build_register_list();
    rw_mask[16'h0103] = 32'h0000_0003;
    rw_mask[16'h0104] = 32'hFFFF_FFFF;
    rw_mask[16'h0105] = 32'hFFFF_FFFF;
    rw_mask[16'h0106] = 32'h0000_03FF;
    rw_mask[16'h0107] = 32'h00FF_FFFF;
    rw_mask[16'h0108] = 32'hFFFF_03FF;
    rw_mask[16'h010A] = 32'h0000_FFFF;
    rw_mask[16'h010B] = 32'h0000_FFFF;
    rw_mask[16'h0110] = 32'hFFFF_FF07;
    rw_mask[16'h0111] = 32'h0000_FFFF;
    rw_mask[16'h0112] = 32'h0000_000F;
    rw_mask[16'h0113] = 32'h0000_FFFF;
    rw_mask[16'h0114] = 32'h0000_FFFF;
    rw_mask[16'h0120] = 32'hFFFF_00FF;
    for (int p = 0; p < N_PLANS; p++) begin
      rw_mask[16'(16'h0140 + 8 * p)] = 32'h81FF_01FF;
      rw_mask[16'(16'h0141 + 8 * p)] = 32'hFFFF_FFFF;
      rw_mask[16'(16'h0142 + 8 * p)] = 32'hFFFF_FFFF;
      rw_mask[16'(16'h0143 + 8 * p)] = 32'h0000_01FF;
      rw_mask[16'(16'h0144 + 8 * p)] = 32'hFFFF_FFFF;
      rw_mask[16'(16'h0145 + 8 * p)] = 32'h00FF_FFFF;
      rw_mask[16'(16'h0146 + 8 * p)] = 32'h00FF_FFFF;
    end
    for (int b = 0; b < 5; b++) begin
      rw_mask[16'(16'h0180 + b)] = 32'hFFFF_FFFF;
    end
    rw_mask[16'h0188] = 32'hFFFF_FFFF;
    rw_mask[16'h0189] = 32'hFFFF_FFFF;
  endtask

  task automatic write_all_registers();
    foreach (rw_mask[addr]) begin
      logic [31:0] value;
      value = $urandom;
      reg_write(addr, value, ST_OK);
      shadow[addr] = value & rw_mask[addr];
    end
  endtask

  task automatic check_all_registers();
    foreach (rw_mask[addr]) begin
      reg_check(addr, shadow[addr]);
    end
  endtask

  // Compare the configuration outputs with the written values
  task automatic check_outputs();
    bb_config_t expected;
    expected = '0;
    expected.uc_enable         = shadow[16'h0103][0];
    expected.bc_enable         = shadow[16'h0103][1];
    expected.own_eui           = {shadow[16'h0104], shadow[16'h0105]};
    expected.uc_dwell_ms       = shadow[16'h0106][7:0];
    expected.uc_plan           = shadow[16'h0106][9:8];
    expected.bc_interval_ms    = shadow[16'h0107][23:0];
    expected.bc_dwell_ms       = shadow[16'h0108][7:0];
    expected.bc_plan           = shadow[16'h0108][9:8];
    expected.bsi               = shadow[16'h0108][31:16];
    expected.tx_lead_us        = shadow[16'h010A][15:0];
    expected.settle_us         = shadow[16'h010B][15:0];
    expected.rx_rate           = shadow[16'h0110][2:0];
    expected.preamble_bits     = shadow[16'h0110][15:8];
    expected.sfd_timeout       = shadow[16'h0110][31:16];
    expected.sfd               = shadow[16'h0111][15:0];
    expected.energy_window     = shadow[16'h0112][3:0];
    expected.cca_threshold     = shadow[16'h0113][15:0];
    expected.cca_carrier_sense = 1'b0;
    expected.cca_window_us     = shadow[16'h0114][15:0];
    expected.tx_preamble_bytes = shadow[16'h0120][7:0];
    expected.tx_deviation      = shadow[16'h0120][31:16];
    if (config_bb !== expected) begin
      fail($sformatf("config_bb %h, expected %h", config_bb, expected));
    end
    for (int p = 0; p < N_PLANS; p++) begin
      plan_cfg_t plan;
      plan.count         = shadow[16'(16'h0140 + 8 * p)][8:0];
      plan.allowed       = shadow[16'(16'h0140 + 8 * p)][24:16];
      plan.enable        = shadow[16'(16'h0140 + 8 * p)][31];
      plan.recip_count   = shadow[16'(16'h0141 + 8 * p)];
      plan.recip_allowed = shadow[16'(16'h0142 + 8 * p)];
      plan.list_base     = shadow[16'(16'h0143 + 8 * p)][8:0];
      plan.synth_base    = shadow[16'(16'h0144 + 8 * p)][15:0];
      plan.synth_step    = shadow[16'(16'h0144 + 8 * p)][31:16];
      plan.nco_base      = shadow[16'(16'h0145 + 8 * p)][23:0];
      plan.nco_step      = shadow[16'(16'h0146 + 8 * p)][23:0];
      if (plan_cfg[p] !== plan) begin
        fail($sformatf("plan_cfg[%0d] %h, expected %h", p, plan_cfg[p], plan));
      end
    end
  endtask

  // Wait for the reset walk
  task automatic wait_ready();
    while (!init_done) begin
      @(posedge clk_bb);
    end
  endtask

  // Measure the length of one clean transfer in clk_ring cycles
  int transfer_cycles = 0;

  // Sweep a clk_ring reset over a TX_LEAD write
  task automatic sweep_ring_register();
    logic [7:0]  bytes [8];
    logic [2:0]  status;
    logic [31:0] rdata;
    logic [15:0] old_value;
    logic [15:0] new_value;
    int          applied = 0;
    int          dropped = 0;
    old_value = shadow[16'h010A][15:0];
    for (int offset = 0; offset <= transfer_cycles + 2; offset++) begin
      new_value = 16'hA000 + 16'(offset);
      request_bytes(8'h00, 1'b1, 16'h010A, {16'h0000, new_value}, bytes);
      tx_lead_writes = 0;
      out_queue.delete();
      fork
        send_packet(bytes, 1'b0, 1'b0);
        begin
          repeat (offset) @(posedge clk_ring);
          #3;
          rst_ring_n = 1'b0;
        end
      join
      repeat (8) @(posedge clk_ring);
      ring_access(1'b0, 16'h010A, 32'd0, LIMIT_PLAIN, 1'b1, 1'b0, status, rdata);
      if (status != ST_OK) begin
        fail($sformatf("ring reset at %0d: next access status %0d", offset, status));
      end
      if (tx_lead_writes > 1) begin
        fail($sformatf("ring reset at %0d: TX_LEAD written %0d times", offset, tx_lead_writes));
      end
      if (tx_lead_writes == 1) begin
        applied++;
        if (rdata != {16'h0000, new_value}) begin
          fail($sformatf("ring reset at %0d: TX_LEAD %08h after its write", offset, rdata));
        end
        old_value = new_value;
      end else begin
        dropped++;
        if (rdata != {16'h0000, old_value}) begin
          fail($sformatf("ring reset at %0d: TX_LEAD %08h, write not applied", offset, rdata));
        end
      end
    end
    shadow[16'h010A] = {16'h0000, old_value};
    $display("  register write cut by a ring reset: %0d applied once, %0d dropped", applied, dropped);
  endtask

  // Sweep a clk_ring reset over a neighbor record write
  task automatic sweep_ring_table();
    logic [7:0]   bytes [8];
    logic [2:0]   status;
    logic [31:0]  rdata;
    logic [159:0] record;
    int           index;
    int           applied = 0;
    int           dropped = 0;
    int           stretched;
    for (int offset = 0; offset <= transfer_cycles + 2; offset++) begin
      index = 200 + offset;
      // Stretch every other record write past the end of the ring reset
      stretched = (offset % 2) * 200;
      responder_extra = 0;
      for (int b = 0; b < 5; b++) begin
        record[32 * b +: 32] = $urandom;
        reg_write(16'(16'h0180 + b), record[32 * b +: 32], ST_OK);
      end
      nbr_writes[index] = 0;
      table_requests = 0;
      responder_extra = stretched;
      request_bytes(8'h00, 1'b1, 16'h0185, 32'h0001_0000 | 32'(index), bytes);
      out_queue.delete();
      fork
        send_packet(bytes, 1'b0, 1'b0);
        begin
          repeat (offset) @(posedge clk_ring);
          #3;
          rst_ring_n = 1'b0;
        end
      join
      repeat (8) @(posedge clk_ring);
      ring_access(1'b0, 16'h0184, 32'd0, LIMIT_TABLE, 1'b1, 1'b0, status, rdata);
      responder_extra = 0;
      if (status != ST_OK || rdata != record[159:128]) begin
        fail($sformatf("ring reset at %0d: next access status %0d data %08h", offset, status, rdata));
      end
      if (nbr_writes[index] > 1 || table_requests > 1) begin
        fail($sformatf("ring reset at %0d: record written %0d times", offset, nbr_writes[index]));
      end
      if (nbr_writes[index] == 1) begin
        applied++;
        if (nbr_mem[index] != record) begin
          fail($sformatf("ring reset at %0d: record %h, expected %h", offset, nbr_mem[index], record));
        end
      end else begin
        dropped++;
      end
    end
    for (int b = 0; b < 5; b++) begin
      shadow[16'(16'h0180 + b)] = record[32 * b +: 32];
    end
    $display("  record write cut by a ring reset: %0d applied once, %0d dropped", applied, dropped);
    $display("  %0d accesses finished on the clk_bb side after their request fell", abandoned_accesses);
    if (abandoned_accesses == 0) begin
      fail("no access outlived its ring reset");
    end
  endtask

  // Sweep a clk_bb reset over a neighbor record write, in clk_bb steps
  task automatic sweep_bb_table();
    logic [7:0]   bytes [8];
    logic [2:0]   status;
    logic [31:0]  rdata;
    logic [159:0] record;
    int           index;
    int           applied = 0;
    int           refused = 0;
    int           steps;
    realtime      asserted;
    steps = 6 * (transfer_cycles + 2);
    for (int step = 0; step <= steps; step++) begin
      index = 300 + (step % 200);
      record = '0;
      record[31:0] = $urandom;
      record[159:128] = $urandom;
      reg_write(16'h0180, record[31:0], ST_OK);
      reg_write(16'h0184, record[159:128], ST_OK);
      nbr_writes[index] = 0;
      table_requests = 0;
      request_bytes(8'h00, 1'b1, 16'h0185, 32'h0001_0000 | 32'(index), bytes);
      out_queue.delete();
      fork
        send_packet(bytes, 1'b0, 1'b0);
        begin
          @(posedge clk_ring);
          #(2.0 * BB_HALF_NS * step + 1.0);
          rst_bb_n = 1'b0;
          asserted = $realtime;
        end
      join
      take_response(1'b1, 16'h0185, 32'h0001_0000 | 32'(index), LIMIT_TABLE, status, rdata);
      if (status == ST_OK) begin
        if (nbr_writes[index] != 1) begin
          fail($sformatf("bb reset at %0d: OK but record written %0d times", step, nbr_writes[index]));
        end
        applied++;
      end else if (status == ST_BB_RESET) begin
        if (nbr_writes[index] > 1) begin
          fail($sformatf("bb reset at %0d: record written %0d times", step, nbr_writes[index]));
        end
        refused++;
      end else begin
        fail($sformatf("bb reset at %0d: status %0d", step, status));
      end
      if (nbr_writes[index] == 1 && !(nbr_mem[index] == record || nbr_mem[index] == '0)) begin
        fail($sformatf("bb reset at %0d: record %h", step, nbr_mem[index]));
      end
      if (table_requests > 1) begin
        fail($sformatf("bb reset at %0d: %0d table requests", step, table_requests));
      end
      while ($realtime - asserted < 400.0) begin
        @(posedge clk_ring);
      end
      // Release with the first byte of the next access
      ring_access(1'b0, 16'h0100, 32'd0, LIMIT_PLAIN, 1'b0, 1'b1, status, rdata);
      if (status != ST_OK || rdata[0] != 1'b0) begin
        fail($sformatf("bb reset at %0d: first access status %0d STATUS %08h", step, status, rdata));
      end
      reg_write(16'h010B, 32'(step), ST_OK);
      reg_check(16'h010B, 32'(step));
      wait_ready();
    end
    $display("  record write cut by a bb reset: %0d completed OK, %0d answered BB_RESET", applied, refused);
  endtask

  // Test sequence
  initial begin
    logic [7:0]  bytes [8];
    logic [31:0] data;
    logic [31:0] data_high;
    logic [2:0]  status;
    packet_t     packet;
    int          requests_before;

    for (int i = 0; i < 512; i++) begin
      nbr_writes[i] = 0;
    end
    build_register_list();

    $display("ring_tb: reset");
    repeat (10) @(posedge clk_ring);
    rst_bb_n = 1'b1;
    repeat (2) @(posedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (6) @(posedge clk_ring);

    $display("ring_tb: ring node registers");
    reg_check(16'h0000, 32'h5753_0001);
    reg_check(16'h0001, 32'h0000_0001);
    reg_write(16'h0001, 32'h0000_0001, ST_OK);
    reg_check(16'h0001, 32'h0000_0000);
    reg_write(16'h0000, 32'h1234_5678, ST_OK);
    reg_check(16'h0000, 32'h5753_0001);

    $display("ring_tb: hop counts");
    requests_before = node_requests;
    request_bytes(8'h03, 1'b1, 16'h0103, 32'hCAFE_F00D, bytes);
    out_queue.delete();
    send_packet(bytes, 1'b0, 1'b0);
    repeat (FORWARD_LATENCY + 2) @(posedge clk_ring);
    #1;
    if (out_queue.size() != 1) begin
      fail($sformatf("forwarded request: %0d packets", out_queue.size()));
    end else begin
      packet = out_queue.pop_front();
      if (packet.bytes[0] != 8'h02) begin
        fail($sformatf("forwarded hop count %0d, expected 2", packet.bytes[0]));
      end
      for (int i = 1; i < 8; i++) begin
        if (packet.bytes[i] != bytes[i]) begin
          fail($sformatf("forwarded byte %0d is %02h, expected %02h", i, packet.bytes[i], bytes[i]));
        end
      end
      if (packet.first - in_first != FORWARD_LATENCY) begin
        fail($sformatf("forwarding latency %0d cycles", packet.first - in_first));
      end
    end
    bytes[0] = 8'h00;
    bytes[1] = 8'h81;
    send_packet(bytes, 1'b0, 1'b0);
    repeat (FORWARD_LATENCY + 2) @(posedge clk_ring);
    #1;
    if (out_queue.size() != 1) begin
      fail($sformatf("forwarded response: %0d packets", out_queue.size()));
    end else begin
      packet = out_queue.pop_front();
      for (int i = 0; i < 8; i++) begin
        if (packet.bytes[i] != bytes[i]) begin
          fail($sformatf("response byte %0d changed to %02h", i, packet.bytes[i]));
        end
      end
    end
    request_bytes(8'h01, 1'b0, 16'h0000, 32'h0, bytes);
    send_packet(bytes, 1'b0, 1'b0);
    repeat (FORWARD_LATENCY + 2) @(posedge clk_ring);
    #1;
    if (out_queue.size() != 1 || out_queue[0].bytes[0] != 8'h00 || out_queue[0].bytes[1] != 8'h00) begin
      fail("request with hop count 1 not forwarded with hop count 0");
    end
    out_queue.delete();
    if (node_requests != requests_before) begin
      fail("a forwarded request reached the bridge");
    end

    $display("ring_tb: waiting for the reset walk");
    wait_ready();
    reg_check(16'h0100, 32'h0000_0001);

    $display("ring_tb: read-write registers");
    write_all_registers();
    check_all_registers();
    check_outputs();

    $display("ring_tb: read-only registers");
    tx_busy = 1'b1;
    sweep_busy = 1'b1;
    reg_check(16'h0100, 32'h0000_0007);
    tx_busy = 1'b0;
    reg_check(16'h0100, 32'h0000_0005);
    sweep_busy = 1'b0;
    uc_slot = 16'h1357;
    bc_slot = 16'hBEEF;
    reg_check(16'h0109, 32'hBEEF_1357);
    tx_status_code = 4'd5;
    tx_count = 16'hA5A5;
    reg_check(16'h010C, 32'hA5A5_0005);
    for (int k = 0; k < N_SLICES; k++) begin
      slice_channel[k] = channel_t'(10'h155 + 10'(k * 37));
      slice_uses[k] = 3'(k + 3);
      slice_receiving[k] = k[0];
      slice_drops[k] = 8'(8'hF0 + k);
    end
    for (int k = 0; k < N_SLICES; k++) begin
      reg_check(16'(16'h0118 + k), {8'd0, slice_drops[k], 2'd0, slice_receiving[k], slice_uses[k], slice_channel[k]});
    end
    reg_write(16'h0100, 32'hFFFF_FFFF, ST_OK);
    reg_check(16'h0100, 32'h0000_0001);

    $display("ring_tb: time base latch");
    @(posedge clk_bb);
    #1;
    time_load = 1'b1;
    time_value = 40'h5A_FFFF_FF00;
    @(posedge clk_bb);
    #1;
    time_load = 1'b0;
    reg_read(16'h0101, data, ST_OK);
    reg_read(16'h0102, data_high, ST_OK);
    if (data_high != 32'h0000_005A || data < 32'hFFFF_FF00) begin
      fail($sformatf("time %02h_%08h read before the carry", data_high[7:0], data));
    end
    repeat (60) @(posedge clk_ring);
    reg_check(16'h0102, 32'h0000_005A);
    reg_read(16'h0101, data, ST_OK);
    reg_read(16'h0102, data_high, ST_OK);
    if (data_high != 32'h0000_005B || data > 32'h0000_2000) begin
      fail($sformatf("time %02h_%08h read after the carry", data_high[7:0], data));
    end

    $display("ring_tb: statistics clear and sweep start");
    alloc_commit_cycles = 2'd1;
    alloc_rejects = 8'h3C;
    stat_clears = 0;
    reg_check(16'h010D, 32'h0000_3C01);
    reg_read(16'h010C, data, ST_OK);
    if (stat_clears != 1) begin
      fail($sformatf("%0d alloc_stat_clear pulses for one read", stat_clears));
    end
    // The clear must act in the cycle whose values the read returns, so that each count is in one read
    stat_walk = 1'b1;
    for (int i = 0; i < 16; i++) begin
      stat_clears = 0;
      reg_read(16'h010D, data, ST_OK);
      if (stat_clears != 1) begin
        fail($sformatf("%0d alloc_stat_clear pulses for one read", stat_clears));
      end else if ({data[15:8], data[1:0]} != stat_at_clear) begin
        fail($sformatf("ALLOC_STAT read rejects %0d and commit_cycles %0d, the clear came at %0d and %0d",
                       data[15:8], data[1:0], stat_at_clear[9:2], stat_at_clear[1:0]));
      end
      repeat (i % 4) @(posedge clk_ring);
    end
    stat_walk = 1'b0;
    sweep_starts = 0;
    reg_write(16'h0190, 32'h0000_0001, ST_OK);
    reg_write(16'h0190, 32'h0000_0000, ST_OK);
    reg_check(16'h0190, 32'h0000_0000);
    if (sweep_starts != 1) begin
      fail($sformatf("%0d sweep_start pulses for one start", sweep_starts));
    end

    $display("ring_tb: reserved carrier-sense bit");
    reg_write(16'h0113, 32'h0001_1234, ST_OK);
    shadow[16'h0113] = 32'h0000_1234;
    reg_check(16'h0113, 32'h0000_1234);

    $display("ring_tb: tables");
    for (int b = 0; b < 5; b++) begin
      shadow[16'(16'h0180 + b)] = $urandom;
      reg_write(16'(16'h0180 + b), shadow[16'(16'h0180 + b)], ST_OK);
    end
    table_command(16'h0185, 32'h0001_0123);
    if (nbr_mem[9'h123] != {shadow[16'h0184], shadow[16'h0183], shadow[16'h0182], shadow[16'h0181], shadow[16'h0180]}) begin
      fail("neighbor record 0x123 not written from the holding registers");
    end
    nbr_mem[9'h042] = {$urandom, $urandom, $urandom, $urandom, $urandom};
    table_command(16'h0185, 32'h0000_0042);
    for (int b = 0; b < 5; b++) begin
      shadow[16'(16'h0180 + b)] = nbr_mem[9'h042][32 * b +: 32];
      reg_check(16'(16'h0180 + b), shadow[16'(16'h0180 + b)]);
    end
    shadow[16'h0188] = 32'h0123_4567;
    shadow[16'h0189] = 32'h89AB_CDEF;
    reg_write(16'h0188, shadow[16'h0188], ST_OK);
    reg_write(16'h0189, shadow[16'h0189], ST_OK);
    table_command(16'h018A, 32'h0001_0105);
    table_command(16'h018A, 32'h0001_0005);
    if (list_mem[5] != 64'h89AB_CDEF_0123_4567 || mask_mem[5] != 64'h89AB_CDEF_0123_4567) begin
      fail("plan memory word 5 not written");
    end
    mask_mem[6] = 64'h1111_2222_3333_4444;
    list_mem[6] = 64'h5555_6666_7777_8888;
    table_command(16'h018A, 32'h0000_0006);
    reg_check(16'h0188, 32'h3333_4444);
    reg_check(16'h0189, 32'h1111_2222);
    table_command(16'h018A, 32'h0000_0106);
    reg_check(16'h0188, 32'h7777_8888);
    reg_check(16'h0189, 32'h5555_6666);
    shadow[16'h0188] = 32'h7777_8888;
    shadow[16'h0189] = 32'h5555_6666;
    reg_check(16'h0185, 32'h0000_0000);
    reg_check(16'h018A, 32'h0000_0000);

    $display("ring_tb: unmapped addresses");
    begin
      static logic [15:0] unmapped [] = '{16'h0002, 16'h00FF, 16'h010E, 16'h010F, 16'h0115, 16'h0117, 16'h011C,
                                   16'h011F, 16'h0121, 16'h013F, 16'h0147, 16'h015F, 16'h0160, 16'h0186,
                                   16'h018B, 16'h0191, 16'h01FF, 16'h0200, 16'h8103, 16'hFFFF};
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hFFFF_FFFF, ST_UNMAPPED);
        reg_read(unmapped[i], data, ST_UNMAPPED);
        if (data != 32'd0) begin
          fail($sformatf("unmapped read 0x%04h returned %08h", unmapped[i], data));
        end
      end
    end
    check_all_registers();
    check_outputs();
    $display("  worst plain register response: %0d clk_ring cycles after the last request byte", max_latency);

    $display("ring_tb: BB_RESET while the clk_bb reset is held");
    rst_bb_n = 1'b0;
    repeat (3) @(posedge clk_ring);
    reg_read(16'h0100, data, ST_BB_RESET);
    reg_write(16'h0103, 32'h0000_0003, ST_BB_RESET);
    reg_read(16'h0185, data, ST_BB_RESET);
    reg_check(16'h0001, 32'h0000_0003);
    if (data != 32'd0) begin
      fail("BB_RESET read returned data");
    end
    @(posedge clk_ring);
    #1;
    rst_bb_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    reg_check(16'h0001, 32'h0000_0001);
    reg_check(16'h0100, 32'h0000_0000);
    reg_write(16'h0001, 32'h0000_0001, ST_OK);
    reg_check(16'h0001, 32'h0000_0000);
    wait_ready();
    reg_check(16'h0100, 32'h0000_0001);
    foreach (rw_mask[addr]) begin
      shadow[addr] = 32'd0;
    end
    check_all_registers();
    check_outputs();

    $display("ring_tb: transfer length");
    reg_read(16'h0103, data, ST_OK);
    out_queue.delete();
    begin
      int start;
      request_bytes(8'h00, 1'b1, 16'h010A, 32'h0000_1111, bytes);
      start = ring_cycle;
      send_packet(bytes, 1'b0, 1'b0);
      take_response(1'b1, 16'h010A, 32'h0000_1111, LIMIT_PLAIN, status, data);
      transfer_cycles = ring_cycle - start;
      shadow[16'h010A] = 32'h0000_1111;
    end
    $display("  one write takes %0d clk_ring cycles from its first byte to the end of its response", transfer_cycles);

    $display("ring_tb: clk_ring reset over a register write");
    sweep_ring_register();
    $display("ring_tb: clk_ring reset over a record write");
    sweep_ring_table();
    $display("ring_tb: clk_bb reset over a record write");
    sweep_bb_table();

    if (partial_packets == 0) begin
      fail("no response was ever cut by a ring reset");
    end
    $display("ring_tb: %0d partial responses were cut by ring resets", partial_packets);

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
