// Receive stream packer
module rx_stream
  import wisun_pkg::*;
#(
  parameter int N_SLICES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [N_SLICES-1:0]       frame_ready,
  input  logic [N_SLICES-1:0][15:0] frame_phr,
  input  logic [N_SLICES-1:0][39:0] frame_time,
  input  logic [N_SLICES-1:0][15:0] frame_energy,
  input  channel_t [N_SLICES-1:0]   frame_channel,
  output logic [N_SLICES-1:0]       frame_taken,
  output logic [N_SLICES-1:0]       buf_cs,
  output logic [N_SLICES-1:0][8:0]  buf_addr,
  input  logic [N_SLICES-1:0][31:0] buf_rdata,
  input  logic                      sweep_request,
  output logic                      sweep_grant,
  input  logic                      sweep_valid,
  input  logic [31:0]               sweep_data,
  input  logic                      sweep_last,
  output logic                      sweep_credit,
  output logic [31:0]               rx_axis_tdata,
  output logic [3:0]                rx_axis_tkeep,
  output logic                      rx_axis_tlast,
  output logic [2:0]                rx_axis_tid,
  output logic                      rx_axis_tvalid,
  input  logic                      rx_axis_tready
);

  localparam int SLICE_BITS = (N_SLICES > 1) ? $clog2(N_SLICES) : 1;

  // Limit the beats issued and not yet popped to the four queue entries and
  // the port registers. A beat holds its place for five cycles, from issue to
  // the registered pop, and an issue may take the place that pop frees, so
  // five places keep one beat a cycle.
  localparam logic [2:0] RESERVE_LIMIT = 3'd5;
  localparam int OUTPUT_DEPTH = 4;

  localparam logic [1:0] KIND_HEADER0 = 2'd0;
  localparam logic [1:0] KIND_HEADER1 = 2'd1;
  localparam logic [1:0] KIND_HEADER2 = 2'd2;
  localparam logic [1:0] KIND_DATA = 2'd3;

  localparam logic [2:0] SWEEP_ID = 3'd7;

  typedef struct packed {
    logic                  valid;
    logic [1:0]            kind;
    logic                  last;
    logic [SLICE_BITS-1:0] slice;
  } tag_t;

  logic                  gated_clk;
  logic                  busy;
  logic [SLICE_BITS-1:0] slice_sel;
  logic [1:0]            header_count;
  logic [8:0]            word_addr;
  logic [8:0]            last_word;
  logic [SLICE_BITS-1:0] rr_last;
  logic [N_SLICES-1:0]   owed;
  logic [2:0]            reserved;
  logic                  pop_seen;
  logic                  sweep_wait;
  tag_t                  tag1;
  tag_t                  tag2;
  tag_t                  tag3;
  logic [8:0]            read_addr;

  logic                  sweep_empty;
  logic [21:0]           sweep_head;
  logic                  sweep_move;

  // Run the clock while a frame waits or any beat is held
  logic clock_enable;

  assign clock_enable = (|frame_ready) || (|owed) || sweep_request || sweep_grant
                     || sweep_wait || busy || (reserved != 3'd0);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Pick the next slice after the last one served
  logic [N_SLICES-1:0]   candidates;
  logic [N_SLICES-1:0]   upper;
  logic [SLICE_BITS-1:0] pick_index;
  logic                  pick_enable;
  logic                  pick;
  logic                  grant;

  assign candidates = frame_ready & ~owed;

  always_comb begin
    for (int k = 0; k < N_SLICES; k++) begin
      upper[k] = candidates[k] && (k > int'(rr_last));
    end
  end

  always_comb begin
    pick_index = '0;
    for (int k = N_SLICES - 1; k >= 0; k--) begin
      if (candidates[k]) begin
        pick_index = SLICE_BITS'(k);
      end
    end
    if (|upper) begin
      for (int k = N_SLICES - 1; k >= 0; k--) begin
        if (upper[k]) begin
          pick_index = SLICE_BITS'(k);
        end
      end
    end
  end

  // A waiting sweep goes before the frames once the current packet is issued
  assign grant = !busy && !sweep_grant && !sweep_wait && sweep_request;
  assign pick_enable = !busy && !sweep_grant && !grant;
  assign pick = pick_enable && (|candidates);

  // Issue header beats and buffer reads while the queue has room
  logic room;
  logic issue;
  logic issue_last;
  logic [10:0] sel_length;

  assign room = (reserved != RESERVE_LIMIT) || pop_seen;
  assign issue = busy && room;
  assign issue_last = (header_count == KIND_DATA) && (word_addr == last_word);
  assign sel_length = frame_phr[slice_sel][10:0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      slice_sel <= '0;
      header_count <= KIND_HEADER0;
      word_addr <= 9'd0;
      last_word <= 9'd0;
      rr_last <= SLICE_BITS'(N_SLICES - 1);
      owed <= '0;
      tag1 <= '0;
      buf_cs <= '0;
      read_addr <= 9'd0;
    end else begin
      buf_cs <= '0;
      tag1 <= '0;

      // Hold a served slice back until it has dropped frame_ready
      owed <= owed & frame_ready;

      if (pick) begin
        busy <= 1'b1;
        slice_sel <= pick_index;
        rr_last <= pick_index;
        header_count <= KIND_HEADER0;
        word_addr <= 9'd0;
        owed[pick_index] <= 1'b1;
      end

      if (header_count != KIND_DATA) begin
        last_word <= 9'((sel_length - 11'd1) >> 2);
      end

      if (issue) begin
        tag1.valid <= 1'b1;
        tag1.kind <= header_count;
        tag1.last <= issue_last;
        tag1.slice <= slice_sel;
        if (header_count != KIND_DATA) begin
          header_count <= header_count + 2'd1;
        end else begin
          buf_cs[slice_sel] <= 1'b1;
          read_addr <= word_addr;
          word_addr <= word_addr + 9'd1;
          if (issue_last) begin
            busy <= 1'b0;
          end
        end
      end
    end
  end

  for (genvar k = 0; k < N_SLICES; k++) begin : g_addr
    assign buf_addr[k] = read_addr;
  end

  // Follow the two cycles of buffer latency
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag2 <= '0;
      tag3 <= '0;
    end else begin
      tag2 <= tag1;
      tag3 <= tag2;
    end
  end

  // Assemble frame beats as the read data arrives
  logic [31:0] frame_data;
  logic [3:0]  frame_keep;
  logic [1:0]  tail_bytes;
  channel_t    tag_channel;

  assign tail_bytes = frame_phr[tag3.slice][1:0];
  assign tag_channel = frame_channel[tag3.slice];

  always_comb begin
    case (tag3.kind)
      KIND_HEADER0: frame_data = {frame_phr[tag3.slice], tag_channel, 3'(tag3.slice), 3'd1};
      KIND_HEADER1: frame_data = frame_time[tag3.slice][31:0];
      KIND_HEADER2: frame_data = {8'd0, frame_energy[tag3.slice], frame_time[tag3.slice][39:32]};
      default: frame_data = buf_rdata[tag3.slice];
    endcase
  end

  always_comb begin
    frame_keep = 4'b1111;
    if (tag3.last) begin
      case (tail_bytes)
        2'd1: frame_keep = 4'b0001;
        2'd2: frame_keep = 4'b0011;
        2'd3: frame_keep = 4'b0111;
        default: frame_keep = 4'b1111;
      endcase
    end
  end

  // Queue sweep results, keeping only the bits a result or trailer can set
  rx_stream_sweep_fifo #(
    .DEPTH (SWEEP_FIFO_DEPTH),
    .WIDTH (22)
  ) u_sweep_fifo (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .push      (sweep_valid),
    .push_data ({sweep_last, sweep_data[31], sweep_data[25:16], sweep_data[9:0]}),
    .pop       (sweep_move),
    .head      (sweep_head),
    .empty     (sweep_empty)
  );

  assign sweep_move = sweep_grant && !sweep_empty && room
                   && !tag1.valid && !tag2.valid && !tag3.valid;

  // Merge frame beats and sweep results into the output queue
  logic        write;
  logic [31:0] write_data;
  logic [3:0]  write_keep;
  logic        write_last;
  logic [2:0]  write_id;

  assign write = tag3.valid || sweep_move;
  assign write_data = tag3.valid ? frame_data
                    : {sweep_head[20], 5'd0, sweep_head[19:10], 6'd0, sweep_head[9:0]};
  assign write_keep = tag3.valid ? frame_keep : 4'b1111;
  assign write_last = tag3.valid ? tag3.last : sweep_head[21];
  assign write_id = tag3.valid ? 3'(tag3.slice) : SWEEP_ID;

  rx_stream_output #(
    .DEPTH (OUTPUT_DEPTH)
  ) u_output (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .write      (write),
    .write_data (write_data),
    .write_keep (write_keep),
    .write_last (write_last),
    .write_id   (write_id),
    .tdata      (rx_axis_tdata),
    .tkeep      (rx_axis_tkeep),
    .tlast      (rx_axis_tlast),
    .tid        (rx_axis_tid),
    .tvalid     (rx_axis_tvalid),
    .tready     (rx_axis_tready)
  );

  // Count reservations, grant the sweep and return its credits
  logic sweep_end;

  assign sweep_end = rx_axis_tvalid && rx_axis_tready && rx_axis_tlast && (rx_axis_tid == SWEEP_ID);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 3'd0;
      pop_seen <= 1'b0;
      sweep_grant <= 1'b0;
      sweep_wait <= 1'b0;
      sweep_credit <= 1'b0;
      frame_taken <= '0;
    end else begin
      pop_seen <= rx_axis_tvalid && rx_axis_tready;
      reserved <= reserved + 3'(issue || sweep_move) - 3'(pop_seen);
      sweep_credit <= sweep_move;

      frame_taken <= '0;
      if (tag3.valid && tag3.last) begin
        frame_taken[tag3.slice] <= 1'b1;
      end

      // Wait for the request to drop before a sweep can be granted again
      if (grant) begin
        sweep_grant <= 1'b1;
      end else if (sweep_end) begin
        sweep_grant <= 1'b0;
        sweep_wait <= 1'b1;
      end else if (!sweep_request) begin
        sweep_wait <= 1'b0;
      end
    end
  end

endmodule
