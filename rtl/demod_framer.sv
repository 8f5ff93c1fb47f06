// Frame synchronization and receive buffer writes
module demod_framer
  import wisun_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        listening,
  input  logic        bit_valid,
  input  logic        bit_value,
  input  logic [7:0]  preamble_bits,
  input  logic [15:0] sfd_timeout,
  input  logic [15:0] sfd,
  input  logic [39:0] now_us,
  input  logic [15:0] energy,
  input  channel_t    channel,
  output logic        preamble_seen,
  output logic        receiving,
  output logic [7:0]  drops,
  output logic        buf_cs,
  output logic [8:0]  buf_addr,
  output logic [31:0] buf_wdata,
  output logic        frame_ready,
  output logic [15:0] frame_phr,
  output logic [39:0] frame_time,
  output logic [15:0] frame_energy,
  output channel_t    frame_channel,
  input  logic        frame_taken
);

  typedef enum logic [2:0] {
    SEARCH,
    SYNC,
    HEADER,
    PAYLOAD,
    FLUSH,
    DONE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        last_bit;
  logic        alternate;
  logic [7:0]  run;
  logic [7:0]  run_next;
  logic        in_preamble;
  logic [14:0] history;
  logic [15:0] history_next;
  logic [15:0] wait_count;
  logic [15:0] wait_next;
  logic [13:0] bits_left;
  logic [3:0]  header_count;
  logic [4:0]  word_bits;
  logic        word_full;
  logic        drop;
  logic        start_frame;

  assign alternate    = (bit_value != last_bit);
  assign run_next     = alternate ? ((run == 8'hFF) ? run : run + 8'd1) : 8'd1;
  assign history_next = {history[14:0], bit_value};
  assign wait_next    = in_preamble && alternate ? 16'd0 : wait_count + 16'd1;
  assign word_full    = (word_bits == 5'd31);

  // Next state
  always_comb begin
    state_next  = state;
    drop        = 1'b0;
    start_frame = 1'b0;
    case (state)
      SEARCH: begin
        if (bit_valid && listening && run_next >= preamble_bits) begin
          state_next = SYNC;
        end
      end
      SYNC: begin
        if (!listening) begin
          state_next = SEARCH;
        end else if (bit_valid) begin
          if (history_next == sfd) begin
            if (frame_ready) begin
              drop       = 1'b1;
              state_next = SEARCH;
            end else begin
              start_frame = 1'b1;
              state_next  = HEADER;
            end
          end else if (wait_next >= sfd_timeout) begin
            state_next = SEARCH;
          end
        end
      end
      HEADER: begin
        if (bit_valid && header_count == 4'd15) begin
          if (history_next[10:0] == 11'd0) begin
            drop       = 1'b1;
            state_next = SEARCH;
          end else begin
            state_next = PAYLOAD;
          end
        end
      end
      PAYLOAD: begin
        if (bit_valid && bits_left == 14'd1) begin
          state_next = word_full ? DONE : FLUSH;
        end
      end
      FLUSH: begin
        if (word_full) begin
          state_next = DONE;
        end
      end
      default: begin
        state_next = SEARCH;
      end
    endcase
    if (restart) begin
      state_next = SEARCH;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= SEARCH;
      last_bit      <= 1'b0;
      run           <= '0;
      in_preamble   <= 1'b0;
      history       <= '0;
      wait_count    <= '0;
      bits_left     <= '0;
      header_count  <= '0;
      word_bits     <= '0;
      buf_cs        <= 1'b0;
      buf_addr      <= '0;
      buf_wdata     <= '0;
      preamble_seen <= 1'b0;
      receiving     <= 1'b0;
      drops         <= '0;
      frame_ready   <= 1'b0;
      frame_phr     <= '0;
      frame_time    <= '0;
      frame_energy  <= '0;
      frame_channel <= '0;
    end else begin
      state         <= state_next;
      preamble_seen <= (state_next == SYNC);
      receiving     <= (state_next == HEADER) || (state_next == PAYLOAD) || (state_next == FLUSH) || (state_next == DONE);

      // Track the alternating run and the last sixteen bits
      if (restart) begin
        last_bit <= 1'b0;
        run      <= '0;
      end else if (bit_valid) begin
        last_bit <= bit_value;
        run      <= run_next;
        history  <= history_next[14:0];
      end

      // Count bits after the preamble ends
      if (state != SYNC) begin
        wait_count  <= '0;
        in_preamble <= 1'b1;
      end else if (bit_valid) begin
        wait_count <= wait_next;
        if (!alternate) begin
          in_preamble <= 1'b0;
        end
      end

      // Latch the frame's time, energy and channel at the end of the SFD
      if (start_frame) begin
        frame_time    <= now_us;
        frame_energy  <= energy;
        frame_channel <= channel;
        header_count  <= '0;
        word_bits     <= '0;
        buf_addr      <= '0;
      end

      if (state == HEADER && bit_valid) begin
        header_count <= header_count + 4'd1;
        if (header_count == 4'd15) begin
          frame_phr <= history_next;
          bits_left <= {history_next[10:0], 3'd0};
        end
      end

      // Gather payload bits least significant first, then pad the last word
      buf_cs <= 1'b0;
      if ((state == PAYLOAD && bit_valid) || state == FLUSH) begin
        buf_wdata <= {state == PAYLOAD && bit_value, buf_wdata[31:1]};
        word_bits <= word_bits + 5'd1;
        buf_cs    <= word_full;
        if (state == PAYLOAD) begin
          bits_left <= bits_left - 14'd1;
        end
      end
      if (buf_cs) begin
        buf_addr <= buf_addr + 9'd1;
      end

      // Hand the frame over
      if (state == DONE) begin
        frame_ready <= 1'b1;
      end else if (frame_taken) begin
        frame_ready <= 1'b0;
      end

      if (drop && drops != 8'hFF) begin
        drops <= drops + 8'd1;
      end
    end
  end

endmodule
