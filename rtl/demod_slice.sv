// Receive slice
module demod_slice
  import wisun_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int INDEX = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    sample_valid,
  input  logic [11:0]             sample_i,
  input  logic [11:0]             sample_q,
  input  channel_t                channel,
  input  logic                    retune,
  input  logic [2:0]              uses,
  /* verilator lint_off UNUSEDSIGNAL */
  input  plan_cfg_t [N_PLANS-1:0] plan_cfg,
  input  bb_config_t              config_bb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [39:0]             now_us,
  output logic                    preamble_seen,
  output logic                    receiving,
  output logic [15:0]             energy,
  output logic                    energy_valid,
  output logic [7:0]              drops,
  output logic                    buf_cs,
  output logic [8:0]              buf_addr,
  output logic [31:0]             buf_wdata,
  output logic                    frame_ready,
  output logic [15:0]             frame_phr,
  output logic [39:0]             frame_time,
  output logic [15:0]             frame_energy,
  output channel_t                frame_channel,
  input  logic                    frame_taken
);

  logic        slice_clk;
  logic        listening;
  logic        active;
  logic        was_active;
  logic        restart;
  logic [4:0]  word_count;
  logic [3:0]  step_index;
  logic        lower_half;
  logic        upper_half;
  logic        word_carry;
  logic        word_spill;
  logic [23:0] word;
  logic [7:0]  word_low;
  logic        word_clear;
  logic        addend_base;
  logic [23:0] word_addend;
  logic [23:0] addend_held;
  logic [23:0] nco_base;
  logic [23:0] nco_step;
  logic [2:0]  number_index;

  logic [3:1]         step;
  logic [7:0]         trig_magnitude;
  logic               trig_negative;
  logic signed [11:0] product;
  logic               product_negative;
  logic signed [15:0] cic_i;
  logic signed [15:0] cic_q;
  logic               cic_valid;
  logic               disc_valid;
  logic               disc_bit;
  logic               power_valid;
  logic [17:0]        power;
  logic               bit_valid;
  logic               bit_value;

  assign listening = (uses != 3'd0);
  assign active    = listening || receiving || frame_ready;

  // Run the clock while listening, for a retune, a frame or its hand-off, and one cycle after
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active || was_active || retune || (word_count != 5'd0)),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  assign restart = retune || (active && !was_active);

  // Form base + number * step by shift and add, most significant bit first. The base enters
  // eight places down, so the shifts carry it into place. Each step takes two cycles, the lower
  // half of the word first, and its addend is registered to keep the plan select out of the adder.
  assign nco_base     = plan_cfg[channel.plan].nco_base;
  assign nco_step     = plan_cfg[channel.plan].nco_step;
  assign step_index   = 4'((5'd20 - word_count) >> 1);
  assign number_index = 3'(4'd8 - step_index);
  assign addend_base  = (step_index == 4'd0);
  assign word_clear   = (word_count == 5'd19) || (word_count == 5'd18);
  assign lower_half   = word_count[0] && (word_count >= 5'd3) && (word_count <= 5'd19);
  assign upper_half   = !word_count[0] && (word_count >= 5'd2) && (word_count <= 5'd18);

  always_comb begin
    if (addend_base) begin
      word_addend = {8'd0, nco_base[23:8]};
    end else if (channel.number[number_index]) begin
      word_addend = nco_step;
    end else begin
      word_addend = '0;
    end
  end

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      was_active  <= 1'b0;
      word_count  <= '0;
      word        <= '0;
      word_low    <= '0;
      word_carry  <= 1'b0;
      word_spill  <= 1'b0;
      addend_held <= '0;
    end else begin
      was_active  <= active;
      addend_held <= word_addend;
      if (retune) begin
        word_count <= 5'd20;
      end else if (word_count != 5'd0) begin
        word_count <= word_count - 5'd1;
      end
      if (lower_half) begin
        {word_carry, word[11:0]} <= (word_clear ? 13'd0 : {1'b0, word[10:0], word_low[7]}) + {1'b0, addend_held[11:0]};
        word_spill               <= !word_clear && word[11];
      end
      if (upper_half) begin
        word[23:12] <= (word_clear ? 12'd0 : {word[22:12], word_spill}) + addend_held[23:12] + {11'd0, word_carry};
        word_low    <= word_clear ? nco_base[7:0] : {word_low[6:0], 1'b0};
      end
    end
  end

  demod_nco u_nco (
    .clk            (slice_clk),
    .rst_n          (rst_n),
    .sample_valid   (sample_valid),
    .word           (word),
    .step           (step),
    .trig_magnitude (trig_magnitude),
    .trig_negative  (trig_negative)
  );

  demod_mixer u_mixer (
    .clk              (slice_clk),
    .rst_n            (rst_n),
    .sample_valid     (sample_valid),
    .sample_i         (sample_i),
    .sample_q         (sample_q),
    .step             (step[2:1]),
    .trig_magnitude   (trig_magnitude),
    .trig_negative    (trig_negative),
    .product          (product),
    .product_negative (product_negative)
  );

  demod_cic u_cic (
    .clk              (slice_clk),
    .rst_n            (rst_n),
    .restart          (restart),
    .rate             (config_bb.rx_rate),
    .sample_valid     (sample_valid),
    .step             (step),
    .product          (product),
    .product_negative (product_negative),
    .cic_i            (cic_i),
    .cic_q            (cic_q),
    .cic_valid        (cic_valid)
  );

  demod_fir u_fir (
    .clk         (slice_clk),
    .rst_n       (rst_n),
    .restart     (restart),
    .rate        (config_bb.rx_rate),
    .cic_valid   (cic_valid),
    .cic_i       (cic_i),
    .cic_q       (cic_q),
    .disc_valid  (disc_valid),
    .disc_bit    (disc_bit),
    .power_valid (power_valid),
    .power       (power)
  );

  demod_energy u_energy (
    .clk          (slice_clk),
    .rst_n        (rst_n),
    .restart      (restart),
    .window       (config_bb.energy_window),
    .power_valid  (power_valid),
    .power        (power),
    .energy       (energy),
    .energy_valid (energy_valid)
  );

  demod_timing u_timing (
    .clk        (slice_clk),
    .rst_n      (rst_n),
    .restart    (restart),
    .tracking   (preamble_seen || receiving),
    .disc_valid (disc_valid),
    .disc_bit   (disc_bit),
    .bit_valid  (bit_valid),
    .bit_value  (bit_value)
  );

  demod_framer u_framer (
    .clk           (slice_clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .listening     (listening),
    .bit_valid     (bit_valid),
    .bit_value     (bit_value),
    .preamble_bits (config_bb.preamble_bits),
    .sfd_timeout   (config_bb.sfd_timeout),
    .sfd           (config_bb.sfd),
    .now_us        (now_us),
    .energy        (energy),
    .channel       (channel),
    .preamble_seen (preamble_seen),
    .receiving     (receiving),
    .drops         (drops),
    .buf_cs        (buf_cs),
    .buf_addr      (buf_addr),
    .buf_wdata     (buf_wdata),
    .frame_ready   (frame_ready),
    .frame_phr     (frame_phr),
    .frame_time    (frame_time),
    .frame_energy  (frame_energy),
    .frame_channel (frame_channel),
    .frame_taken   (frame_taken)
  );

endmodule
