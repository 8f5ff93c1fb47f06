// Register ring node
module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bb_alive_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic [2:0]  rsp_status
);

  localparam logic [31:0] RING_ID_VALUE = 32'h5753_0001;
  localparam logic [15:0] ADDR_RING_ID     = 16'h0000;
  localparam logic [15:0] ADDR_RING_STATUS = 16'h0001;
  localparam logic [2:0]  STATUS_OK       = 3'd0;
  localparam logic [2:0]  STATUS_UNMAPPED = 3'd2;

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_ACCESS,
    NODE_WAIT,
    NODE_SEND
  } node_state_t;

  // Input register
  logic [7:0] byte_data;
  logic       input_valid;

  always_ff @(posedge clk) begin
    byte_data   <= ring_in_data;
    input_valid <= ring_in_valid;
  end

  // Wait for an idle cycle after reset
  // A packet that was under way when the reset synchronizer released the
  // node is ignored whole, since its first bytes went by unseen.
  logic armed;
  logic byte_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!input_valid) begin
      armed <= 1'b1;
    end
  end

  assign byte_valid = input_valid && armed;

  // Packet position
  logic [2:0] position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (byte_valid) begin
      position <= position + 3'd1;
    end else begin
      position <= '0;
    end
  end

  // Classify at the hop count byte
  node_state_t state;
  logic        packet_start;
  logic        is_request;
  logic        take_now;
  logic        forwarding;
  logic        taking;
  logic        forward_now;
  logic        request_done;

  // Read the command byte at the port while the hop count is registered.
  // This is the one input that meets logic before a flip-flop. It lets a
  // packet leave one cycle after it arrives, and the path has most of the
  // 50 ns period after the 20 ns input budget.
  assign packet_start = byte_valid && (position == 3'd0);
  assign is_request   = !ring_in_data[7];
  assign take_now     = packet_start && is_request && (byte_data == 8'd0);
  assign forward_now  = byte_valid && (packet_start ? !take_now : forwarding);
  assign request_done = taking && byte_valid && (position == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forwarding <= 1'b0;
      taking     <= 1'b0;
    end else if (packet_start) begin
      forwarding <= !take_now;
      taking     <= take_now && (state == NODE_IDLE);
    end else if (!byte_valid || (position == 3'd7)) begin
      forwarding <= 1'b0;
      taking     <= 1'b0;
    end
  end

  // Request and response bytes
  // One register holds bytes 1 to 7 of the taken request and is then
  // reloaded with the response fields and shifted out.
  logic [55:0] packet;
  logic        answer;
  logic [2:0]  answer_status;
  logic [31:0] answer_data;
  logic [2:0]  send_count;
  logic        is_remote;

  assign req_write = packet[48];
  assign req_addr  = packet[47:32];
  assign req_wdata = packet[31:0];
  assign is_remote = req_addr[15:8] != 8'h00;

  always_ff @(posedge clk) begin
    if (taking && byte_valid) begin
      packet <= {packet[47:0], byte_data};
    end else if (answer) begin
      packet[55:48] <= {1'b1, answer_status, 3'b000, req_write};
      if (!req_write) begin
        packet[31:0] <= (answer_status == STATUS_OK) ? answer_data : 32'd0;
      end
    end else if (state == NODE_SEND) begin
      packet <= {packet[47:0], 8'h00};
    end
  end

  // Local registers
  // The baseband reset reaches this domain with an asynchronous assertion,
  // so the status reads it through a synchronizer of its own.
  logic        bb_alive_seen_n;
  logic        bb_reset_seen;
  logic        local_access;
  logic        local_mapped;
  logic [31:0] local_data;

  sync_cell u_sync_alive (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bb_alive_n),
    .q     (bb_alive_seen_n)
  );

  assign local_access = (state == NODE_ACCESS) && !is_remote;
  assign local_mapped = (req_addr == ADDR_RING_ID) || (req_addr == ADDR_RING_STATUS);
  assign local_data   = (req_addr == ADDR_RING_ID) ? RING_ID_VALUE : {30'd0, !bb_alive_seen_n, bb_reset_seen};

  // Reset the sticky bit to 1, because a baseband reset that ends while
  // the node is held in reset cannot be seen here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bb_reset_seen <= 1'b1;
    end else if (!bb_alive_seen_n) begin
      bb_reset_seen <= 1'b1;
    end else if (local_access && req_write && (req_addr == ADDR_RING_STATUS) && req_wdata[0]) begin
      bb_reset_seen <= 1'b0;
    end
  end

  // Select the answer
  always_comb begin
    answer = 1'b0;
    answer_status = rsp_status;
    answer_data = rsp_rdata;
    if (local_access) begin
      answer = 1'b1;
      answer_status = local_mapped ? STATUS_OK : STATUS_UNMAPPED;
      answer_data = local_data;
    end else if (state == NODE_WAIT) begin
      answer = rsp_valid;
    end
  end

  // Access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= NODE_IDLE;
      req_valid  <= 1'b0;
      send_count <= '0;
    end else begin
      req_valid <= 1'b0;
      case (state)
        NODE_IDLE: begin
          if (request_done) begin
            state <= NODE_ACCESS;
          end
        end
        NODE_ACCESS: begin
          if (is_remote) begin
            req_valid <= 1'b1;
            state     <= NODE_WAIT;
          end else begin
            send_count <= 3'd7;
            state      <= NODE_SEND;
          end
        end
        NODE_WAIT: begin
          if (rsp_valid) begin
            send_count <= 3'd7;
            state      <= NODE_SEND;
          end
        end
        NODE_SEND: begin
          send_count <= send_count - 3'd1;
          if (send_count == 3'd1) begin
            state <= NODE_IDLE;
          end
        end
        default: begin
          state <= NODE_IDLE;
        end
      endcase
    end
  end

  // Output register
  // The hop count of the response (byte 0) is sent in the cycle of the
  // answer, the remaining bytes come from the top of the packet register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_data  <= '0;
      ring_out_valid <= 1'b0;
    end else if (answer) begin
      ring_out_data  <= 8'h00;
      ring_out_valid <= 1'b1;
    end else if (state == NODE_SEND) begin
      ring_out_data  <= packet[55:48];
      ring_out_valid <= 1'b1;
    end else begin
      ring_out_data  <= (packet_start && is_request) ? byte_data - 8'd1 : byte_data;
      ring_out_valid <= forward_now;
    end
  end

endmodule
