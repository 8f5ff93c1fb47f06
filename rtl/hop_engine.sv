// Hop engine
module hop_engine
  import wisun_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // time base and configuration, of which only some fields are used
  input  logic [39:0]            now_us,
  /* verilator lint_off UNUSEDSIGNAL */
  input  bb_config_t             config_bb,
  input  plan_cfg_t [N_PLANS-1:0] plan_cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]            uc_slot,
  input  logic [15:0]            bc_slot,

  // transmit request
  input  logic                   tx_req_valid,
  output logic                   tx_req_ready,
  input  logic [1:0]             tx_req_source,
  input  logic [8:0]             tx_req_neighbor,
  input  channel_t               tx_req_channel,
  input  logic                   tx_req_no_cca,

  // listen requests
  input  logic                   uc_req_valid,
  output logic                   uc_req_ready,
  input  logic                   bc_req_valid,
  output logic                   bc_req_ready,

  // table access
  input  logic                   tbl_req_valid,
  output logic                   tbl_req_ready,
  input  logic [1:0]             tbl_req_kind,
  input  logic [8:0]             tbl_req_index,
  input  logic                   tbl_req_list,
  input  logic [159:0]           tbl_req_wdata,
  output logic                   tbl_done,
  output logic [159:0]           tbl_rdata,

  // sweep
  input  logic                   sweep_start,
  output logic                   sweep_busy,
  output logic                   sweep_request,
  input  logic                   sweep_grant,
  output logic                   sweep_valid,
  output logic [31:0]            sweep_data,
  output logic                   sweep_last,
  input  logic                   sweep_credit,

  output logic                   init_done,

  // neighbor table
  output logic                   nbr_cs,
  output logic                   nbr_we,
  output logic [8:0]             nbr_addr,
  output logic [159:0]           nbr_wdata,
  input  logic [159:0]           nbr_rdata,

  // plan memories
  output logic                   mask_cs,
  output logic                   mask_we,
  output logic [5:0]             mask_addr,
  output logic [63:0]            mask_wdata,
  input  logic [63:0]            mask_rdata,
  output logic                   list_cs,
  output logic                   list_we,
  output logic [5:0]             list_addr,
  output logic [63:0]            list_wdata,
  input  logic [63:0]            list_rdata,

  // results
  output logic                   txr_valid,
  output logic [1:0]             txr_status,
  output channel_t               txr_channel,
  output logic                   res_valid,
  output logic [1:0]             res_use,
  output channel_t               res_channel,
  output logic [15:0]            synth_word,
  output logic                   synth_load
);

  typedef enum logic [2:0] {
    OP_TX,
    OP_UC,
    OP_BC,
    OP_SWEEP,
    OP_TRAILER,
    OP_NBR,
    OP_PLAN
  } op_t;

  localparam int LAST = 18;

  // Reset walk
  logic [8:0] walk_index;
  logic       walking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_index <= '0;
      walking    <= 1'b1;
    end else if (walking) begin
      walk_index <= walk_index + 9'd1;
      if (walk_index == 9'd511) begin
        walking <= 1'b0;
      end
    end
  end

  assign init_done = !walking;

  // Sweep sequencer
  logic       lookup_request;
  logic       lookup_trailer;
  logic [8:0] lookup_index;
  logic       lookup_accept;
  logic       result_absent;
  logic       trailer_pushed;

  hop_sweep u_sweep (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (sweep_start),
    .busy           (sweep_busy),
    .stream_request (sweep_request),
    .stream_grant   (sweep_grant),
    .stream_credit  (sweep_credit),
    .lookup_request (lookup_request),
    .lookup_trailer (lookup_trailer),
    .lookup_index   (lookup_index),
    .lookup_accept  (lookup_accept),
    .result_absent  (result_absent),
    .trailer_pushed (trailer_pushed)
  );

  // Arbitrate the input slot
  logic accept_tx;
  logic accept_uc;
  logic accept_bc;
  logic accept_tbl;
  logic accept_any;

  assign tx_req_ready  = init_done;
  assign uc_req_ready  = init_done && !tx_req_valid;
  assign bc_req_ready  = init_done && !tx_req_valid && !uc_req_valid;
  assign tbl_req_ready = init_done && !tx_req_valid && !uc_req_valid && !bc_req_valid;
  assign accept_tx     = tx_req_valid && tx_req_ready;
  assign accept_uc     = uc_req_valid && uc_req_ready;
  assign accept_bc     = bc_req_valid && bc_req_ready;
  assign accept_tbl    = tbl_req_valid && tbl_req_ready;
  assign lookup_accept = lookup_request && tbl_req_ready && !tbl_req_valid;
  assign accept_any    = accept_tx || accept_uc || accept_bc || accept_tbl || lookup_accept;

  // Gate the pipeline clock
  logic [LAST:1] valid;
  logic          pipe_enable;
  logic          pipe_clk;

  assign pipe_enable = (|valid) || tx_req_valid || uc_req_valid || bc_req_valid || tbl_req_valid || lookup_request;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Hold the transmit and table fields once, since transmit control and the register block
  // each keep at most one request in flight
  logic [1:0] tx_source;
  logic       tx_no_cca;
  logic [7:0] tx_number;
  logic       tbl_write;
  logic       tbl_list;
  logic [5:0] tbl_word;

  always_ff @(posedge pipe_clk) begin
    if (accept_tx) begin
      tx_source  <= tx_req_source;
      tx_no_cca  <= tx_req_no_cca;
      tx_number  <= tx_req_channel.number;
    end
    if (accept_tbl) begin
      tbl_write <= tbl_req_kind == TBL_NBR_WRITE || tbl_req_kind == TBL_PLAN_WRITE;
      tbl_list  <= tbl_req_list;
      tbl_word  <= tbl_req_index[5:0];
    end
  end

  // Stage valid flags
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST-1:1], accept_any};
    end
  end

  // Stage 1: accepted request
  op_t         op     [1:LAST];
  logic [1:0]  plan   [1:LAST];
  logic [1:0]  status [4:LAST];
  logic        absent [4:LAST];
  logic [15:0] key_1;
  logic [39:0] now_1;
  logic        lead_1;
  logic        record_1;
  op_t         op_in;
  logic        plan_kind;
  logic [1:0]  plan_in;
  logic [15:0] key_in;

  assign plan_kind = tbl_req_kind == TBL_PLAN_READ || tbl_req_kind == TBL_PLAN_WRITE;

  always_comb begin
    if (tx_req_valid) begin
      op_in   = OP_TX;
      plan_in = tx_req_source == SRC_BROADCAST ? config_bb.bc_plan : tx_req_channel.plan;
      key_in  = tx_req_source == SRC_BROADCAST ? bc_slot : 16'(tx_req_neighbor);
    end else if (uc_req_valid) begin
      op_in   = OP_UC;
      plan_in = config_bb.uc_plan;
      key_in  = uc_slot;
    end else if (bc_req_valid) begin
      op_in   = OP_BC;
      plan_in = config_bb.bc_plan;
      key_in  = bc_slot;
    end else if (tbl_req_valid) begin
      op_in   = plan_kind ? OP_PLAN : OP_NBR;
      plan_in = 2'd0;
      key_in  = 16'(tbl_req_index);
    end else begin
      op_in   = lookup_trailer ? OP_TRAILER : OP_SWEEP;
      plan_in = 2'd0;
      key_in  = 16'(lookup_index);
    end
  end

  // Pass the token down, updated at stages 3 and 12
  logic [1:0] plan_3;
  logic       absent_3;
  logic [1:0] status_3;
  logic [1:0] status_12;

  always_ff @(posedge pipe_clk) begin
    op[1]   <= op_in;
    plan[1] <= plan_in;
    for (int i = 2; i <= LAST; i++) begin
      op[i] <= op[i-1];
    end
    for (int i = 2; i <= LAST; i++) begin
      plan[i] <= i == 4 ? plan_3 : plan[i-1];
    end
    absent[4] <= absent_3;
    status[4] <= status_3;
    for (int i = 5; i <= LAST; i++) begin
      absent[i] <= absent[i-1];
      status[i] <= i == 13 ? status_12 : status[i-1];
    end
  end

  always_ff @(posedge pipe_clk) begin
    key_1    <= key_in;
    now_1    <= now_us;
    lead_1   <= tx_req_valid && tx_req_source == SRC_UNICAST;
    record_1 <= (tx_req_valid && tx_req_source == SRC_UNICAST)
             || (!tx_req_valid && !uc_req_valid && !bc_req_valid && (tbl_req_valid ? !plan_kind : !lookup_trailer));
  end

  // Neighbor table port, shared by the walk and stage 1. The write data comes straight from
  // the request, which the register block holds until tbl_done.
  assign nbr_cs    = walking || (valid[1] && record_1);
  assign nbr_we    = walking || (valid[1] && op[1] == OP_NBR && tbl_write);
  assign nbr_addr  = walking ? walk_index : key_1[8:0];
  assign nbr_wdata = {tbl_req_wdata[159:136], tbl_req_wdata[135] && !walking, tbl_req_wdata[134:0]};

  // Stage 2: time plus transmit lead
  logic [39:0] now_lead_2;
  logic [15:0] key_2;
  logic [39:0] now_lead_3;
  logic [15:0] key_3;
  logic        neighbor_3;
  logic        broadcast_3;

  always_ff @(posedge pipe_clk) begin
    now_lead_2  <= now_1 + (lead_1 ? 40'(config_bb.tx_lead_us) : 40'd0);
    key_2       <= key_1;
    now_lead_3  <= now_lead_2;
    key_3       <= key_2;
    neighbor_3  <= op[2] == OP_SWEEP || (op[2] == OP_TX && tx_source == SRC_UNICAST);
    broadcast_3 <= op[2] == OP_BC || (op[2] == OP_TX && tx_source == SRC_BROADCAST);
  end

  // Stage 3: record fields
  logic [39:0] record_ts;
  logic [23:0] record_phase;
  logic [7:0]  record_dwell;
  logic [1:0]  record_plan;
  logic        record_valid;
  logic [15:0] record_slot;

  assign record_ts    = {nbr_rdata[143:136], nbr_rdata[95:64]};
  assign record_phase = nbr_rdata[119:96];
  assign record_dwell = nbr_rdata[127:120];
  assign record_plan  = nbr_rdata[129:128];
  assign record_valid = nbr_rdata[135];
  assign record_slot  = nbr_rdata[159:144];

  assign plan_3   = neighbor_3 ? record_plan : plan[3];
  assign absent_3 = neighbor_3 && !record_valid;
  assign status_3 = neighbor_3 && (!record_valid || record_dwell == 8'd0) ? HOP_INVALID : HOP_OK;

  // Select the hash key words
  logic [31:0] b_word;
  logic [31:0] c_word;

  always_comb begin
    if (neighbor_3) begin
      b_word = nbr_rdata[63:32];
      c_word = nbr_rdata[31:0];
    end else if (broadcast_3) begin
      b_word = {config_bb.bsi, 16'd0};
      c_word = 32'd0;
    end else begin
      b_word = config_bb.own_eui[31:0];
      c_word = config_bb.own_eui[63:32];
    end
  end

  // Stages 4 to 8: slot
  logic [15:0] slot_8;

  hop_slot u_slot (
    .clk         (pipe_clk),
    .neighbor    (neighbor_3),
    .now_lead    (now_lead_3),
    .ts          (record_ts),
    .phase       (record_phase),
    .dwell       (record_dwell),
    .slot_origin (neighbor_3 ? record_slot : key_3),
    .slot        (slot_8)
  );

  // Stages 9 to 12: hash
  logic [31:0] hash_12;

  hop_hash u_hash (
    .clk    (pipe_clk),
    .b_word (b_word),
    .c_word (c_word),
    .slot   (slot_8),
    .hash   (hash_12)
  );

  // Stage 11: plan fields for the reductions
  /* verilator lint_off UNUSEDSIGNAL */
  plan_cfg_t   plan_11;
  logic [8:0]  count_index;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  allowed_index;
  logic        plan_off_12;
  logic [8:0]  count_12;
  logic [8:0]  allowed_12;
  logic [31:0] recip_count_12;
  logic [31:0] recip_allowed_12;

  assign plan_11 = plan_cfg[plan[11]];

  always_ff @(posedge pipe_clk) begin
    plan_off_12      <= !plan_11.enable || plan_11.count == 9'd0;
    count_12         <= plan_11.count;
    allowed_12       <= plan_11.allowed;
    recip_count_12   <= plan_11.recip_count;
    recip_allowed_12 <= plan_11.recip_allowed;
  end

  // Stage 12: plan check, both reductions start
  assign status_12 = status[12] == HOP_OK && plan_off_12 ? HOP_PLAN_OFF : status[12];

  hop_reduce u_reduce_count (
    .clk       (pipe_clk),
    .value     (hash_12),
    .modulus   (count_12),
    .recip     (recip_count_12),
    .remainder (count_index)
  );

  hop_reduce u_reduce_allowed (
    .clk       (pipe_clk),
    .value     (hash_12),
    .modulus   (allowed_12),
    .recip     (recip_allowed_12),
    .remainder (allowed_index)
  );

  // Stage 14: channel and list entry
  logic [7:0] channel_15;
  logic [8:0] entry_15;

  always_ff @(posedge pipe_clk) begin
    channel_15 <= count_index[7:0];
    entry_15   <= plan_cfg[plan[14]].list_base + allowed_index;
  end

  // Stage 15: plan memory port, shared with table accesses
  logic explicit_15;
  logic lookup_15;
  logic plan_access_15;

  assign explicit_15    = op[15] == OP_TX && tx_source >= SRC_EXPLICIT;
  assign lookup_15      = valid[15] && op[15] <= OP_SWEEP && status[15] == HOP_OK && !explicit_15;
  assign plan_access_15 = valid[15] && op[15] == OP_PLAN;
  assign mask_cs        = lookup_15 || (plan_access_15 && !tbl_list);
  assign list_cs        = lookup_15 || (plan_access_15 && tbl_list);
  assign mask_we        = plan_access_15 && tbl_write;
  assign list_we        = plan_access_15 && tbl_write;
  assign mask_addr      = plan_access_15 ? tbl_word : {2'd0, plan[15], channel_15[7:6]};
  assign list_addr      = plan_access_15 ? tbl_word : entry_15[8:3];
  assign mask_wdata     = tbl_req_wdata[63:0];
  assign list_wdata     = tbl_req_wdata[63:0];

  // Stages 16 and 17: wait for the plan memories
  logic [7:0] channel_16;
  logic [2:0] entry_16;
  logic [7:0] channel_17;
  logic [2:0] entry_17;

  always_ff @(posedge pipe_clk) begin
    channel_16 <= channel_15;
    entry_16   <= entry_15[2:0];
    channel_17 <= channel_16;
    entry_17   <= entry_16;
  end

  // Stage 17: exclusion and channel select
  logic       excluded;
  logic [7:0] listed;
  logic [7:0] number_18;

  assign excluded = mask_rdata[channel_17[5:0]];
  assign listed   = list_rdata[8*entry_17 +: 8];

  always_ff @(posedge pipe_clk) begin
    if (op[17] == OP_TX && tx_source >= SRC_EXPLICIT) begin
      number_18 <= tx_number;
    end else if (excluded && plan_cfg[plan[17]].allowed != 9'd0) begin
      number_18 <= listed;
    end else begin
      number_18 <= channel_17;
    end
  end

  // Complete table accesses
  assign tbl_done  = (valid[3] && op[3] == OP_NBR) || (valid[17] && op[17] == OP_PLAN);
  assign tbl_rdata = op[17] == OP_PLAN && valid[17] ? {96'd0, tbl_list ? list_rdata : mask_rdata} : nbr_rdata;

  // Stage 18: results
  logic       ok_18;
  logic       tx_18;
  logic       sweep_18;
  logic       trailer_18;
  channel_t   channel_18;
  logic [8:0] result_index;
  logic [9:0] beat_count;

  assign ok_18          = status[LAST] == HOP_OK;
  assign tx_18          = valid[LAST] && op[LAST] == OP_TX;
  assign sweep_18       = valid[LAST] && op[LAST] == OP_SWEEP;
  assign trailer_18     = valid[LAST] && op[LAST] == OP_TRAILER;
  assign channel_18     = ok_18 ? {plan[LAST], number_18} : '0;
  assign result_absent  = sweep_18 && absent[LAST];
  assign trailer_pushed = trailer_18;

  // Register the results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txr_valid   <= 1'b0;
      txr_status  <= HOP_OK;
      txr_channel <= '0;
      res_valid   <= 1'b0;
      res_use     <= 2'd0;
      synth_word  <= '0;
      synth_load  <= 1'b0;
    end else begin
      txr_valid  <= tx_18;
      synth_load <= tx_18 && ok_18;
      res_valid  <= valid[LAST] && ok_18 && (op[LAST] == OP_UC || op[LAST] == OP_BC || (op[LAST] == OP_TX && !tx_no_cca));
      if (valid[LAST]) begin
        txr_status  <= status[LAST];
        txr_channel <= channel_18;
        res_use     <= op[LAST] == OP_UC ? 2'(USE_UC) : op[LAST] == OP_BC ? 2'(USE_BC) : 2'(USE_CCA);
      end
      if (tx_18 && ok_18) begin
        synth_word <= plan_cfg[plan[LAST]].synth_base + 16'(number_18) * plan_cfg[plan[LAST]].synth_step;
      end
    end
  end

  assign res_channel = txr_channel;

  // Format the sweep beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_valid  <= 1'b0;
      sweep_last   <= 1'b0;
      sweep_data   <= '0;
      result_index <= '0;
      beat_count   <= '0;
    end else begin
      sweep_valid <= (sweep_18 && !absent[LAST]) || trailer_18;
      sweep_last  <= trailer_18;
      if (sweep_18) begin
        result_index <= result_index + 9'd1;
        sweep_data   <= {!ok_18, 5'd0, channel_18, 7'd0, result_index};
      end
      if (sweep_18 && !absent[LAST]) begin
        beat_count <= beat_count + 10'd1;
      end
      if (trailer_18) begin
        sweep_data   <= {22'd0, beat_count};
        beat_count   <= '0;
        result_index <= '0;
      end
    end
  end

endmodule
