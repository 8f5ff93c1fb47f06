// Ring to baseband register bridge
module ring_bridge (
  input  logic        clk_ring,
  input  logic        ring_rst_n,
  input  logic        bb_alive_n,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,
  output logic [2:0]  rsp_status,

  input  logic        clk_bb,
  input  logic        bb_rst_n,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_unmapped
);

  localparam logic [2:0] STATUS_OK       = 3'd0;
  localparam logic [2:0] STATUS_BB_RESET = 3'd1;
  localparam logic [2:0] STATUS_UNMAPPED = 3'd2;

  // Crossing signals
  logic ring_request;
  logic request_seen;
  logic bb_acknowledge;
  logic acknowledge_seen;
  logic bb_alive_seen_n;
  logic        response_unmapped;
  logic [31:0] response_rdata;

  // Ring side synchronizers
  // The baseband reset reaches this domain with an asynchronous assertion,
  // so it is synchronized once more before the handshake decides on it.
  sync_cell u_sync_alive (
    .clk   (clk_ring),
    .rst_n (ring_rst_n),
    .d     (bb_alive_n),
    .q     (bb_alive_seen_n)
  );

  sync_cell u_sync_acknowledge (
    .clk   (clk_ring),
    .rst_n (ring_rst_n),
    .d     (bb_acknowledge),
    .q     (acknowledge_seen)
  );

  // Held request
  // No reset here, so a ring reset cannot change the data that the
  // baseband side may be sampling. The data changes only on a new request.
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge clk_ring) begin
    if (req_valid) begin
      request_write <= req_write;
      request_addr  <= req_addr;
      request_wdata <= req_wdata;
    end
  end

  // Ring side handshake
  logic pending;
  logic ring_release;
  logic want;
  logic launch;
  logic refuse;

  assign want   = req_valid || pending;
  assign launch = want && !ring_request && !ring_release && bb_alive_seen_n && !acknowledge_seen;
  assign refuse = want && !ring_request && !ring_release && !bb_alive_seen_n;

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pending      <= 1'b0;
      ring_request <= 1'b0;
      ring_release <= 1'b0;
      rsp_valid    <= 1'b0;
      rsp_status   <= STATUS_OK;
    end else begin
      pending   <= want && !launch && !refuse;
      rsp_valid <= 1'b0;

      // Raise the request or refuse it while the baseband is in reset
      if (launch) begin
        ring_request <= 1'b1;
      end
      if (refuse) begin
        rsp_valid  <= 1'b1;
        rsp_status <= STATUS_BB_RESET;
      end

      // Finish on the acknowledge or on a baseband reset
      if (ring_request && !bb_alive_seen_n) begin
        ring_request <= 1'b0;
        ring_release <= 1'b1;
        rsp_valid    <= 1'b1;
        rsp_status   <= STATUS_BB_RESET;
      end else if (ring_request && acknowledge_seen) begin
        ring_request <= 1'b0;
        ring_release <= 1'b1;
        rsp_valid    <= 1'b1;
        rsp_status   <= response_unmapped ? STATUS_UNMAPPED : STATUS_OK;
      end

      // Wait for the acknowledge to fall
      if (ring_release && !acknowledge_seen) begin
        ring_release <= 1'b0;
      end
    end
  end

  // Baseband side synchronizer
  sync_cell u_sync_request (
    .clk   (clk_bb),
    .rst_n (bb_rst_n),
    .d     (ring_request),
    .q     (request_seen)
  );

  // Held request towards the registers
  assign cfg_write = request_write;
  assign cfg_addr  = request_addr;
  assign cfg_wdata = request_wdata;

  // Baseband side handshake
  // A request that falls while the registers are still busy was cut by a
  // ring reset. The access is finished but not acknowledged, because the
  // ring side no longer waits for it and a new request may already be up.
  logic bb_busy;
  logic abandoned;

  always_ff @(posedge clk_bb or negedge bb_rst_n) begin
    if (!bb_rst_n) begin
      cfg_req        <= 1'b0;
      bb_busy        <= 1'b0;
      abandoned      <= 1'b0;
      bb_acknowledge <= 1'b0;
    end else begin
      cfg_req <= 1'b0;
      if (!bb_busy && !bb_acknowledge && request_seen) begin
        cfg_req   <= 1'b1;
        bb_busy   <= 1'b1;
        abandoned <= 1'b0;
      end
      if (bb_busy && !request_seen) begin
        abandoned <= 1'b1;
      end
      if (bb_busy && cfg_ack) begin
        bb_busy        <= 1'b0;
        bb_acknowledge <= request_seen && !abandoned;
      end
      if (bb_acknowledge && !request_seen) begin
        bb_acknowledge <= 1'b0;
      end
    end
  end

  // Held response
  // No reset, the ring side reads it only after the acknowledge.
  always_ff @(posedge clk_bb) begin
    if (bb_busy && cfg_ack) begin
      response_rdata    <= cfg_rdata;
      response_unmapped <= cfg_unmapped;
    end
  end

  assign rsp_rdata = response_rdata;

endmodule
