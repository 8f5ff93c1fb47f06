// GFSK modulator
module gfsk_modulator
  import wisun_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  bb_config_t  config_bb,
  input  logic        start,
  input  logic [2:0]  rate,
  input  logic        gfsk,
  input  logic        fcs32,
  input  logic [10:0] length,
  output logic        done,
  output logic        buf_cs,
  output logic [8:0]  buf_addr,
  input  logic [31:0] buf_rdata,
  output logic [11:0] dac_i,
  output logic [11:0] dac_q,
  output logic        dac_valid
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_FILL = 2'd1;
  localparam logic [1:0] STATE_PRIME = 2'd2;
  localparam logic [1:0] STATE_RUN = 2'd3;

  localparam logic [1:0] FIELD_PREAMBLE = 2'd0;
  localparam logic [1:0] FIELD_SFD = 2'd1;
  localparam logic [1:0] FIELD_PHR = 2'd2;
  localparam logic [1:0] FIELD_PSDU = 2'd3;

  localparam logic [5:0] LAST_SEGMENT = 6'd49;

  logic        gated_clk;
  logic [1:0]  state;
  logic        running;
  logic        emitting;
  logic [1:0]  slot;
  logic [3:0]  sample_count;
  logic [3:0]  sample_last;
  logic [5:0]  segment;
  logic        gfsk_on;
  logic        fcs32_bit;
  logic [10:0] psdu_bytes;

  logic [1:0]  field;
  logic [13:0] bit_index;
  logic        source_empty;
  logic [1:0]  read_pending;
  logic [31:0] word;
  logic        prev_bit;
  logic        cur_bit;
  logic        next_bit;
  logic        next_valid;

  logic [10:0] fall;
  logic [10:0] rise;
  logic [10:0] weight;
  logic        negative_a;
  logic [15:0] product_low;
  logic [19:0] product_middle;
  logic [18:0] product_high;
  logic        negative_b;
  logic [16:0] partial_sum;
  logic [18:0] partial_high;
  logic        negative_c;
  logic [15:0] step;
  logic        negative_d;
  logic [15:0] phase;

  logic [7:0]  table_index;
  logic [10:0] table_value;
  logic [10:0] q_value;
  logic [10:0] i_value;
  logic        q_negative;
  logic        i_negative;

  // Run the clock from the start pulse to the done pulse
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | (state != STATE_IDLE) | done),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Decode timing and bit source
  logic        strobe;
  logic        segment_end;
  logic        symbol_end;
  logic        take;
  logic        fill;
  logic        source_bit;
  logic        field_last;
  logic [15:0] phr;

  assign phr = {3'b000, fcs32_bit, 1'b0, psdu_bytes};
  assign strobe = (state == STATE_RUN) && (slot == 2'd0);
  assign segment_end = (sample_count == sample_last);
  assign symbol_end = segment_end && (segment == LAST_SEGMENT);
  assign fill = (state == STATE_FILL);
  assign take = fill || (state == STATE_PRIME) || (strobe && running && symbol_end);

  always_comb begin
    case (field)
      FIELD_PREAMBLE: begin
        source_bit = ~bit_index[0];
        field_last = (bit_index[10:0] == {config_bb.tx_preamble_bytes - 8'd1, 3'b111});
      end
      FIELD_SFD: begin
        source_bit = config_bb.sfd[~bit_index[3:0]];
        field_last = &bit_index[3:0];
      end
      FIELD_PHR: begin
        source_bit = phr[~bit_index[3:0]];
        field_last = &bit_index[3:0];
      end
      default: begin
        source_bit = word[bit_index[4:0]];
        field_last = (bit_index == {psdu_bytes - 11'd1, 3'b111});
      end
    endcase
  end

  // Sequence the frame
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      running <= 1'b0;
      emitting <= 1'b0;
      slot <= 2'd0;
      sample_count <= 4'd0;
      sample_last <= 4'd0;
      segment <= 6'd0;
      gfsk_on <= 1'b0;
      fcs32_bit <= 1'b0;
      psdu_bytes <= 11'd0;
      field <= FIELD_PREAMBLE;
      bit_index <= 14'd0;
      source_empty <= 1'b0;
      buf_cs <= 1'b0;
      buf_addr <= 9'd0;
      read_pending <= 2'b00;
      done <= 1'b0;
      dac_valid <= 1'b0;
      dac_i <= 12'd0;
      dac_q <= 12'd0;
    end else begin
      buf_cs <= 1'b0;
      read_pending <= {read_pending[0], buf_cs};
      done <= 1'b0;
      dac_valid <= 1'b0;
      slot <= slot + 2'd1;

      // Latch the request and fetch the first word
      if (start && (state == STATE_IDLE)) begin
        state <= STATE_FILL;
        gfsk_on <= gfsk;
        fcs32_bit <= fcs32;
        psdu_bytes <= length;
        case (rate)
          3'd0: sample_last <= 4'd11;
          3'd1: sample_last <= 4'd5;
          3'd2: sample_last <= 4'd3;
          3'd3: sample_last <= 4'd2;
          default: sample_last <= 4'd1;
        endcase
        field <= FIELD_PREAMBLE;
        bit_index <= 14'd0;
        source_empty <= 1'b0;
        buf_cs <= 1'b1;
        buf_addr <= 9'd0;
      end

      if (state == STATE_FILL) begin
        state <= STATE_PRIME;
      end

      // Leave three cycles for the frequency pipeline before the first strobe
      if (state == STATE_PRIME) begin
        state <= STATE_RUN;
        running <= 1'b1;
        slot <= 2'd1;
        sample_count <= 4'd0;
        segment <= 6'd0;
      end

      // Step the bit source
      if (take && !source_empty) begin
        if (field_last) begin
          field <= field + 2'd1;
          bit_index <= 14'd0;
          source_empty <= (field == FIELD_PSDU);
        end else begin
          bit_index <= bit_index + 14'd1;
        end
        if ((field == FIELD_PSDU) && (&bit_index[4:0]) && !field_last) begin
          buf_cs <= 1'b1;
          buf_addr <= bit_index[13:5] + 9'd1;
        end
      end

      // Count samples, segments and symbols
      if (strobe) begin
        emitting <= running;
        if (running) begin
          if (segment_end) begin
            sample_count <= 4'd0;
            segment <= (segment == LAST_SEGMENT) ? 6'd0 : segment + 6'd1;
          end else begin
            sample_count <= sample_count + 4'd1;
          end
          if (symbol_end && !next_valid) begin
            running <= 1'b0;
          end
        end
        if (emitting) begin
          dac_valid <= 1'b1;
          dac_i <= i_negative ? -{1'b0, i_value} : {1'b0, i_value};
          dac_q <= q_negative ? -{1'b0, q_value} : {1'b0, q_value};
        end else if (!running) begin
          state <= STATE_IDLE;
          done <= 1'b1;
          dac_i <= 12'd0;
          dac_q <= 12'd0;
        end
      end
    end
  end

  // Load buffer words two cycles after their read
  always_ff @(posedge gated_clk) begin
    if (read_pending[1]) begin
      word <= buf_rdata;
    end
  end

  // Shift the symbol window, holding the last symbol after the frame
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_bit <= 1'b0;
      cur_bit <= 1'b0;
      next_bit <= 1'b0;
      next_valid <= 1'b0;
    end else if (take) begin
      prev_bit <= fill ? source_bit : cur_bit;
      cur_bit <= fill ? source_bit : next_bit;
      next_bit <= source_empty ? next_bit : source_bit;
      next_valid <= !source_empty;
    end
  end

  // Weigh the deviation by the neighbouring transitions
  gfsk_pulse_table u_pulse_table (
    .segment (segment),
    .fall    (fall),
    .rise    (rise)
  );

  logic lead_edge;
  logic trail_edge;

  assign lead_edge = gfsk_on && (prev_bit != cur_bit);
  assign trail_edge = gfsk_on && (next_bit != cur_bit);

  // Scale the deviation by the weight over three stages. The stages run
  // every cycle, so a strobe takes the step of the sample before the last
  // one. The fraction is dropped in parts, which is exact because
  // floor(floor(a / m) / n) equals floor(a / (m * n)).
  always_ff @(posedge gated_clk) begin
    weight <= 11'd1024 - (lead_edge ? fall : 11'd0) - (trail_edge ? rise : 11'd0);
    negative_a <= ~cur_bit;

    product_low <= 16'(({4'd0, config_bb.tx_deviation} * weight[3:0]) >> 4);
    product_middle <= {4'd0, config_bb.tx_deviation} * weight[7:4];
    product_high <= {3'd0, config_bb.tx_deviation} * weight[10:8];
    negative_b <= negative_a;

    partial_sum <= 17'(({5'd0, product_low} + {1'b0, product_middle}) >> 4);
    partial_high <= product_high;
    negative_c <= negative_b;

    step <= 16'(({3'd0, partial_sum} + {1'b0, partial_high}) >> 2) ^ {16{negative_c}};
    negative_d <= negative_c;
  end

  // Integrate frequency to phase
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 16'd0;
    end else if (start && (state == STATE_IDLE)) begin
      phase <= 16'd0;
    end else if (strobe && running) begin
      phase <= phase + step + {15'd0, negative_d};
    end
  end

  // Look up sine, then cosine, in the slots between strobes
  gfsk_sine_table u_sine_table (
    .index (table_index),
    .value (table_value)
  );

  logic [1:0] quadrant;
  logic [7:0] fine;

  assign quadrant = phase[15:14];
  assign fine = phase[13:6];

  always_ff @(posedge gated_clk) begin
    case (slot)
      2'd1: begin
        table_index <= quadrant[0] ? ~fine : fine;
        q_negative <= quadrant[1];
      end
      2'd2: begin
        q_value <= table_value;
        table_index <= quadrant[0] ? fine : ~fine;
        i_negative <= quadrant[1] ^ quadrant[0];
      end
      2'd3: begin
        i_value <= table_value;
      end
      default: begin
      end
    endcase
  end

endmodule
