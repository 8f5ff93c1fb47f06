// Hop engine unit testbench
`timescale 1ns / 1ps

module hop_engine_tb;
  import wisun_pkg::*;

  localparam int LATENCY = 19;
  localparam int WALK_CYCLES = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // Engine ports
  logic [39:0]             now_us = '0;
  bb_config_t              config_bb;
  plan_cfg_t [N_PLANS-1:0] plan_cfg;
  logic [15:0]             uc_slot = '0;
  logic [15:0]             bc_slot = '0;
  logic                    tx_req_valid = 1'b0;
  logic                    tx_req_ready;
  logic [1:0]              tx_req_source = '0;
  logic [8:0]              tx_req_neighbor = '0;
  channel_t                tx_req_channel = '0;
  logic                    tx_req_no_cca = 1'b0;
  logic                    uc_req_valid = 1'b0;
  logic                    uc_req_ready;
  logic                    bc_req_valid = 1'b0;
  logic                    bc_req_ready;
  logic                    tbl_req_valid = 1'b0;
  logic                    tbl_req_ready;
  logic [1:0]              tbl_req_kind = '0;
  logic [8:0]              tbl_req_index = '0;
  logic                    tbl_req_list = 1'b0;
  logic [159:0]            tbl_req_wdata = '0;
  logic                    tbl_done;
  logic [159:0]            tbl_rdata;
  logic                    sweep_start = 1'b0;
  logic                    sweep_busy;
  logic                    sweep_request;
  logic                    sweep_grant = 1'b0;
  logic                    sweep_valid;
  logic [31:0]             sweep_data;
  logic                    sweep_last;
  logic                    sweep_credit = 1'b0;
  logic                    init_done;
  logic                    nbr_cs;
  logic                    nbr_we;
  logic [8:0]              nbr_addr;
  logic [159:0]            nbr_wdata;
  logic [159:0]            nbr_rdata;
  logic                    mask_cs;
  logic                    mask_we;
  logic [5:0]              mask_addr;
  logic [63:0]             mask_wdata;
  logic [63:0]             mask_rdata;
  logic                    list_cs;
  logic                    list_we;
  logic [5:0]              list_addr;
  logic [63:0]             list_wdata;
  logic [63:0]             list_rdata;
  logic                    txr_valid;
  logic [1:0]              txr_status;
  channel_t                txr_channel;
  logic                    res_valid;
  logic [1:0]              res_use;
  channel_t                res_channel;
  logic [15:0]             synth_word;
  logic                    synth_load;

  hop_engine u_dut (.*, .scan_en (1'b0));

  // Memories around the engine
  for (genvar b = 0; b < 5; b++) begin : g_bank
    sram_sp_512x32 u_bank (
      .clk   (clk),
      .cs    (nbr_cs),
      .we    (nbr_we),
      .addr  (nbr_addr),
      .wdata (nbr_wdata[32*b +: 32]),
      .rdata (nbr_rdata[32*b +: 32])
    );
  end

  sram_sp_64x64 u_mask (
    .clk   (clk),
    .cs    (mask_cs),
    .we    (mask_we),
    .addr  (mask_addr),
    .wdata (mask_wdata),
    .rdata (mask_rdata)
  );

  sram_sp_64x64 u_list (
    .clk   (clk),
    .cs    (list_cs),
    .we    (list_we),
    .addr  (list_addr),
    .wdata (list_wdata),
    .rdata (list_rdata)
  );

  // Bookkeeping
  int cycle = 0;
  int errors = 0;
  int checked = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Expected results by the cycle they are due
  typedef struct {
    logic [1:0]  status;
    logic [9:0]  channel;
    logic [15:0] synth;
  } tx_expect_t;

  typedef struct {
    logic [1:0] use_code;
    logic [9:0] channel;
  } res_expect_t;

  tx_expect_t  tx_due [int];
  res_expect_t res_due [int];
  int          tx_results = 0;

  // Check the results every cycle
  always @(negedge clk) begin
    if (rst_n) begin
      if (tx_due.exists(cycle)) begin
        if (!txr_valid) begin
          fail($sformatf("transmit result missing"));
        end else if (txr_status != tx_due[cycle].status || txr_channel != tx_due[cycle].channel) begin
          fail($sformatf("transmit result %0d/%03x, expected %0d/%03x", txr_status, txr_channel,
                         tx_due[cycle].status, tx_due[cycle].channel));
        end else if (synth_load != (tx_due[cycle].status == HOP_OK)) begin
          fail("synth_load wrong");
        end else if (synth_load && synth_word != tx_due[cycle].synth) begin
          fail($sformatf("synth_word %04x, expected %04x", synth_word, tx_due[cycle].synth));
        end else begin
          checked++;
        end
        tx_due.delete(cycle);
      end else if (txr_valid || synth_load) begin
        fail("unexpected transmit result");
      end
      if (txr_valid) begin
        tx_results++;
      end
      if (res_due.exists(cycle)) begin
        if (!res_valid) begin
          fail("allocator result missing");
        end else if (res_use != res_due[cycle].use_code || res_channel != res_due[cycle].channel) begin
          fail($sformatf("allocator result use %0d channel %03x, expected %0d/%03x", res_use, res_channel,
                         res_due[cycle].use_code, res_due[cycle].channel));
        end else begin
          checked++;
        end
        res_due.delete(cycle);
      end else if (res_valid) begin
        fail($sformatf("unexpected allocator result use %0d channel %03x", res_use, res_channel));
      end
    end
  end

  // Check the input slot priorities
  always @(negedge clk) begin
    #2;
    if (init_done) begin
      if (!tx_req_ready) fail("tx_req_ready low after the walk");
      if (uc_req_ready && tx_req_valid) fail("listen accepted beside a transmit");
      if (bc_req_ready && (tx_req_valid || uc_req_valid)) fail("broadcast accepted beside a higher request");
      if (tbl_req_ready && (tx_req_valid || uc_req_valid || bc_req_valid)) fail("table access beside a request");
    end else if (rst_n && (tx_req_ready || uc_req_ready || bc_req_ready || tbl_req_ready)) begin
      fail("request ready during the walk");
    end
  end

  // Request drivers
  typedef struct {
    int          kind;
    logic [1:0]  source;
    logic [8:0]  neighbor;
    logic [9:0]  channel;
    logic        no_cca;
    int          delay;
    logic [1:0]  status;
    logic [9:0]  result;
    logic [15:0] synth;
  } request_t;

  request_t tx_queue [$];
  request_t uc_queue [$];
  request_t bc_queue [$];

  task automatic drive_tx();
    request_t request;
    int       seen;
    while (tx_queue.size() > 0) begin
      request = tx_queue.pop_front();
      tx_req_valid = 1'b0;
      repeat (request.delay) @(negedge clk);
      tx_req_source   = request.source;
      tx_req_neighbor = request.neighbor;
      tx_req_channel  = request.channel;
      tx_req_no_cca   = request.no_cca;
      tx_req_valid    = 1'b1;
      #1;
      while (!tx_req_ready) begin
        @(negedge clk);
        #1;
      end
      seen = tx_results;
      tx_due[cycle + LATENCY] = '{request.status, request.result, request.synth};
      if (request.status == HOP_OK && !request.no_cca) begin
        res_due[cycle + LATENCY] = '{2'(USE_CCA), request.result};
      end
      @(negedge clk);
      tx_req_valid = 1'b0;
      // Keep one transmit request in flight, as the transmit control does
      while (tx_results == seen) begin
        @(negedge clk);
      end
    end
  endtask

  task automatic drive_uc();
    request_t request;
    while (uc_queue.size() > 0) begin
      request = uc_queue.pop_front();
      if (request.delay > 0) begin
        uc_req_valid = 1'b0;
        repeat (request.delay) @(negedge clk);
      end
      uc_req_valid = 1'b1;
      #1;
      while (!uc_req_ready) begin
        @(negedge clk);
        #1;
      end
      if (request.status == HOP_OK) begin
        res_due[cycle + LATENCY] = '{2'(USE_UC), request.result};
      end
      @(negedge clk);
    end
    uc_req_valid = 1'b0;
  endtask

  task automatic drive_bc();
    request_t request;
    while (bc_queue.size() > 0) begin
      request = bc_queue.pop_front();
      if (request.delay > 0) begin
        bc_req_valid = 1'b0;
        repeat (request.delay) @(negedge clk);
      end
      bc_req_valid = 1'b1;
      #1;
      while (!bc_req_ready) begin
        @(negedge clk);
        #1;
      end
      if (request.status == HOP_OK) begin
        res_due[cycle + LATENCY] = '{2'(USE_BC), request.result};
      end
      @(negedge clk);
    end
    bc_req_valid = 1'b0;
  endtask

  // Table access through the engine
  task automatic table_access(input logic [1:0] kind, input logic [8:0] index, input logic list,
                              input logic [159:0] wdata, output logic [159:0] rdata);
    int waited;
    @(negedge clk);
    tbl_req_kind  = kind;
    tbl_req_index = index;
    tbl_req_list  = list;
    tbl_req_wdata = wdata;
    tbl_req_valid = 1'b1;
    #1;
    while (!tbl_req_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    tbl_req_valid = 1'b0;
    waited = 1;
    while (!tbl_done && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (!tbl_done) begin
      fail("table access never completed");
    end
    rdata = tbl_rdata;
    @(negedge clk);
    if (tbl_done) begin
      fail("tbl_done longer than one cycle");
    end
  endtask

  // Sweep responder with the stream FIFO and its credits
  logic [32:0] fifo [$];
  logic [32:0] sweep_expect [$];
  int          sweep_pushes = 0;
  int          fifo_peak = 0;
  int          stall_cycles = 0;
  bit          sweep_done = 0;
  bit          full_rate = 0;
  int          first_push = 0;
  int          last_push = 0;

  always @(negedge clk) begin
    logic [32:0] beat;
    sweep_credit = 1'b0;
    if (rst_n) begin
      if (sweep_valid) begin
        fifo.push_back({sweep_last, sweep_data});
        if (sweep_pushes == 0) first_push = cycle;
        last_push = cycle;
        sweep_pushes++;
        if (!sweep_grant) fail("sweep beat without a grant");
        if (fifo.size() > SWEEP_FIFO_DEPTH) fail("sweep FIFO overflow");
        if (fifo.size() > fifo_peak) fifo_peak = fifo.size();
      end
      if (sweep_request && !sweep_grant && !sweep_done) begin
        sweep_grant = 1'b1;
      end else if (sweep_grant && fifo.size() > 0 && stall_cycles == 0 && (full_rate || $urandom_range(3) != 0 || sweep_pushes > 100)) begin
        beat = fifo.pop_front();
        sweep_credit = 1'b1;
        if (sweep_expect.size() == 0) begin
          fail("sweep beat beyond the report");
        end else if (beat != sweep_expect[0]) begin
          fail($sformatf("sweep beat %09x, expected %09x", beat, sweep_expect[0]));
        end else begin
          checked++;
        end
        if (sweep_expect.size() > 0) begin
          void'(sweep_expect.pop_front());
        end
        if (beat[32]) begin
          sweep_grant = 1'b0;
          sweep_done  = 1;
        end
      end
      if (stall_cycles > 0) begin
        stall_cycles--;
      end
    end
  end

  // Command file
  int          fd;
  string       line;
  string       command;
  logic [63:0] f [12];
  logic [159:0] rdata;
  int          requests = 0;
  int          items;
  int          walk_cycles;
  string       vector_path;

  task automatic run_group();
    fork
      drive_tx();
      drive_uc();
      drive_bc();
    join
    repeat (LATENCY + 4) @(negedge clk);
    if (tx_due.size() != 0 || res_due.size() != 0) begin
      fail("results left over after the group");
      tx_due.delete();
      res_due.delete();
    end
  endtask

  initial begin
    config_bb = '0;
    plan_cfg  = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Reset walk
    walk_cycles = 0;
    while (!init_done && walk_cycles < 2 * WALK_CYCLES) begin
      @(negedge clk);
      walk_cycles++;
      if ($isunknown({txr_valid, res_valid, synth_load, sweep_valid, tbl_done, synth_word, sweep_busy})) begin
        fail("unknown output after reset");
      end
    end
    $display("reset walk: init_done after %0d cycles", walk_cycles);
    if (walk_cycles < WALK_CYCLES || walk_cycles > WALK_CYCLES + 2) begin
      fail("reset walk length");
    end

    if (!$value$plusargs("vectors=%s", vector_path)) begin
      vector_path = "hop_vectors.txt";
    end
    fd = $fopen(vector_path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", vector_path));
    end

    while (fd != 0 && $fgets(line, fd) != 0) begin
      items = $sscanf(line, "%s %h %h %h %h %h %h %h %h %h %h", command,
                      f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7], f[8], f[9]);
      case (command)
        "C": begin
          config_bb.own_eui    = f[0];
          config_bb.bsi        = f[1][15:0];
          config_bb.uc_plan    = f[2][1:0];
          config_bb.bc_plan    = f[3][1:0];
          config_bb.tx_lead_us = f[4][15:0];
        end
        "P": begin
          plan_cfg[f[0]].enable        = f[1][0];
          plan_cfg[f[0]].count         = f[2][8:0];
          plan_cfg[f[0]].allowed       = f[3][8:0];
          plan_cfg[f[0]].recip_count   = f[4][31:0];
          plan_cfg[f[0]].recip_allowed = f[5][31:0];
          plan_cfg[f[0]].list_base     = f[6][8:0];
          plan_cfg[f[0]].synth_base    = f[7][15:0];
          plan_cfg[f[0]].synth_step    = f[8][15:0];
        end
        "W": begin
          table_access(TBL_NBR_WRITE, f[0][8:0], 1'b0,
                       {f[5][31:0], f[4][31:0], f[3][31:0], f[2][31:0], f[1][31:0]}, rdata);
        end
        "K": begin
          table_access(TBL_NBR_READ, f[0][8:0], 1'b0, '0, rdata);
          if (rdata !== {f[5][31:0], f[4][31:0], f[3][31:0], f[2][31:0], f[1][31:0]}) begin
            fail($sformatf("record %0d read %040x", f[0], rdata));
          end else begin
            checked++;
          end
        end
        "M", "L": begin
          table_access(TBL_PLAN_WRITE, f[0][8:0], command == "L", 160'(f[1]), rdata);
        end
        "J": begin
          table_access(TBL_PLAN_READ, f[1][8:0], f[0][0], '0, rdata);
          if (rdata !== 160'(f[2])) begin
            fail($sformatf("plan word %0d read %016x", f[1], rdata[63:0]));
          end else begin
            checked++;
          end
        end
        "G": begin
          now_us  = f[0][39:0];
          uc_slot = f[1][15:0];
          bc_slot = f[2][15:0];
        end
        "R": begin
          request_t request;
          request = '{int'(f[0]), f[1][1:0], f[2][8:0], f[3][9:0], f[4][0], int'(f[5]),
                      f[6][1:0], f[7][9:0], f[8][15:0]};
          case (request.kind)
            0: tx_queue.push_back(request);
            1: uc_queue.push_back(request);
            default: bc_queue.push_back(request);
          endcase
          requests++;
        end
        "D": begin
          run_group();
          if (requests % 90 == 0) begin
            $display("requests: %0d issued, %0d results checked, %0d errors", requests, checked, errors);
          end
        end
        "S": begin
          now_us    = f[0][39:0];
          full_rate = f[2][0];
        end
        "B": begin
          sweep_expect.push_back({f[1][0], f[0][31:0]});
        end
        "Z": begin
          $display("sweep: %0d beats expected, full rate %0d", sweep_expect.size(), full_rate);
          fifo_peak    = 0;
          sweep_pushes = 0;
          sweep_done   = 0;
          @(negedge clk);
          stall_cycles = full_rate ? 0 : 400;
          sweep_start  = 1'b1;
          @(negedge clk);
          sweep_start = 1'b0;
          if (!sweep_busy) fail("sweep_busy low after the start");
          // A transmit beside the sweep takes the input slot first
          if (!full_rate) begin
            tx_queue.push_back('{0, SRC_EXPLICIT, 9'd0, 10'h105, 1'b1, 70, HOP_OK, 10'h105,
                                 16'(plan_cfg[1].synth_base + 16'd5 * plan_cfg[1].synth_step)});
            drive_tx();
          end
          while (sweep_busy && cycle < 200000) begin
            @(negedge clk);
          end
          $display("sweep: done, %0d beats pushed in %0d cycles, FIFO peak %0d", sweep_pushes,
                   last_push - first_push + 1, fifo_peak);
          if (sweep_expect.size() != 0) fail("sweep report incomplete");
          if (!full_rate && fifo_peak != SWEEP_FIFO_DEPTH) fail("sweep credits did not fill the FIFO");
          if (full_rate && last_push - first_push + 1 != sweep_pushes) fail("sweep beats not on consecutive cycles");
        end
        default: begin
        end
      endcase
    end
    if (fd != 0) begin
      $fclose(fd);
    end

    $display("done: %0d requests, %0d results checked, %0d errors", requests, checked, errors);
    if (errors == 0 && requests > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR: timeout");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
