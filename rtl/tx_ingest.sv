// Transmit frame intake
module tx_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,

  input  logic [31:0] tx_axis_tdata,
  input  logic [3:0]  tx_axis_tkeep,
  input  logic        tx_axis_tlast,
  input  logic        tx_axis_tvalid,
  output logic        tx_axis_tready,

  output logic        buf_cs,
  output logic        buf_we,
  output logic [8:0]  buf_addr,
  output logic [31:0] buf_wdata,

  output logic        frame_valid,
  output logic [31:0] frame_header,
  output logic [11:0] frame_length,
  output logic        frame_length_error,
  input  logic        frame_release
);

  localparam int BUFFER_WORDS = 512;
  localparam int MAX_LENGTH   = 2047;

  // Port registers
  logic [31:0] port_data;
  logic [3:0]  port_keep;
  logic        port_last;
  logic        port_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= '0;
      port_keep <= '0;
      port_last <= 1'b0;
      port_beat <= 1'b0;
    end else begin
      port_data <= tx_axis_tdata;
      port_keep <= tx_axis_tkeep;
      port_last <= tx_axis_tlast;
      port_beat <= tx_axis_tvalid & tx_axis_tready;
    end
  end

  // Skid register
  // tready falls one cycle after the tlast beat is seen, so the next frame's header beat can still come in the
  // cycle after tlast. It waits here until the held frame is released.
  logic        held;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;

  // Select the beat to process
  logic        beat_valid;
  logic [31:0] beat_data;
  logic [3:0]  beat_keep;
  logic        beat_last;
  logic        use_skid;

  assign use_skid   = skid_valid & ~held;
  assign beat_valid = use_skid | (port_beat & ~held);
  assign beat_data  = use_skid ? skid_data : port_data;
  assign beat_keep  = use_skid ? 4'b0000 : port_keep;
  assign beat_last  = use_skid ? skid_last : port_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_data  <= '0;
      skid_last  <= 1'b0;
    end else if (port_beat && held) begin
      skid_valid <= 1'b1;
      skid_data  <= port_data;
      skid_last  <= port_last;
    end else if (use_skid) begin
      skid_valid <= 1'b0;
    end
  end

  // Frame state
  logic       expect_header;
  logic [9:0] words;
  logic       frame_end;

  assign frame_end = beat_valid & beat_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
      words         <= '0;
      frame_header  <= '0;
    end else if (beat_valid) begin
      expect_header <= beat_last;
      if (expect_header) begin
        frame_header <= beat_data;
        words        <= '0;
      end else if (words != 10'(BUFFER_WORDS)) begin
        words <= words + 10'd1;
      end
    end
  end

  // Hold the frame from its last beat until release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held           <= 1'b0;
      tx_axis_tready <= 1'b0;
    end else begin
      if (frame_end) begin
        held <= 1'b1;
      end else if (frame_release) begin
        held <= 1'b0;
      end
      tx_axis_tready <= init_done & ~frame_end & (~held | frame_release);
    end
  end

  // Write PSDU words into the buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_cs <= 1'b0;
      buf_we <= 1'b0;
    end else begin
      buf_cs <= beat_valid & ~expect_header & (words != 10'(BUFFER_WORDS));
      buf_we <= beat_valid & ~expect_header & (words != 10'(BUFFER_WORDS));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_addr  <= '0;
      buf_wdata <= '0;
    end else if (beat_valid) begin
      buf_addr  <= words[8:0];
      buf_wdata <= beat_data;
    end
  end

  // Frame length from the word count and the last beat's tkeep
  logic [2:0]  last_bytes;
  logic [11:0] length;

  always_comb begin
    if (beat_keep[3]) begin
      last_bytes = 3'd4;
    end else if (beat_keep[2]) begin
      last_bytes = 3'd3;
    end else if (beat_keep[1]) begin
      last_bytes = 3'd2;
    end else if (beat_keep[0]) begin
      last_bytes = 3'd1;
    end else begin
      last_bytes = 3'd0;
    end
  end

  assign length = expect_header ? 12'd0 : {words, 2'b00} + {9'd0, last_bytes};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid        <= 1'b0;
      frame_length       <= '0;
      frame_length_error <= 1'b0;
    end else begin
      frame_valid <= frame_end;
      if (frame_end) begin
        frame_length       <= length;
        frame_length_error <= (length == 12'd0) || (length > 12'(MAX_LENGTH));
      end
    end
  end

endmodule
