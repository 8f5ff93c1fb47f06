// Neighbor unicast slot
module hop_slot (
  input  logic        clk,

  // stage 3 inputs
  input  logic        neighbor,
  input  logic [39:0] now_lead,
  input  logic [39:0] ts,
  input  logic [23:0] phase,
  input  logic [7:0]  dwell,
  input  logic [15:0] slot_origin,

  // stage 8 output
  output logic [15:0] slot
);

  localparam int SHIFT = 41;
  localparam int REMAINDER_BITS = 19;

  typedef logic [31:0] recip_table_t [256];

  // Reciprocal of 1000 * dwell, scaled by 2^41, so the estimate for any t below 2^41 is at most one short
  function automatic recip_table_t build_recip_table();
    recip_table_t table_value;
    table_value[0] = '0;
    for (int d = 1; d < 256; d++) begin
      table_value[d] = 32'((64'd1 << SHIFT) / (64'd1000 * 64'(d)));
    end
    return table_value;
  endfunction

  localparam recip_table_t RECIP_TABLE = build_recip_table();

  // Stage 4: elapsed time
  logic [39:0] elapsed_4;
  logic [23:0] phase_4;
  logic [7:0]  dwell_4;
  logic [15:0] origin_4;
  logic        neighbor_4;

  always_ff @(posedge clk) begin
    elapsed_4  <= now_lead - ts;
    phase_4    <= phase;
    dwell_4    <= dwell;
    origin_4   <= slot_origin;
    neighbor_4 <= neighbor;
  end

  // Stage 5: time into the slot sequence, reciprocal and divisor
  logic [40:0] t_5;
  logic [31:0] recip_5;
  logic [17:0] divisor_5;
  logic [15:0] origin_5;
  logic        neighbor_5;

  always_ff @(posedge clk) begin
    t_5        <= 41'(phase_4) + 41'(elapsed_4);
    recip_5    <= RECIP_TABLE[dwell_4];
    divisor_5  <= 18'(dwell_4) * 18'd1000;
    origin_5   <= origin_4;
    neighbor_5 <= neighbor_4;
  end

  // Stage 6: partial products of t * recip on 14-bit slices of t
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] product_0;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [45:0] product_1;
  logic [31:0] product_2;
  logic [31:0] product_0_6;
  logic [45:0] product_1_6;
  logic [31:0] product_2_6;
  logic [REMAINDER_BITS-1:0] t_low_6;
  logic [17:0] divisor_6;
  logic [15:0] origin_6;
  logic        neighbor_6;

  assign product_0 = 46'(t_5[13:0]) * 46'(recip_5);
  assign product_1 = 46'(t_5[27:14]) * 46'(recip_5);
  assign product_2 = 32'(t_5[40:28]) * recip_5;

  always_ff @(posedge clk) begin
    product_0_6 <= product_0[45:14];
    product_1_6 <= product_1;
    product_2_6 <= product_2;
    t_low_6     <= t_5[REMAINDER_BITS-1:0];
    divisor_6   <= divisor_5;
    origin_6    <= origin_5;
    neighbor_6  <= neighbor_5;
  end

  // Stage 7: quotient estimate, bits 59 to 41 of the product
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] product_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [REMAINDER_BITS-1:0] quotient_7;
  logic [REMAINDER_BITS-1:0] t_low_7;
  logic [17:0] divisor_7;
  logic [15:0] origin_7;
  logic        neighbor_7;

  assign product_sum = 46'(product_0_6) + product_1_6 + {product_2_6, 14'd0};

  always_ff @(posedge clk) begin
    quotient_7 <= product_sum[45:27];
    t_low_7    <= t_low_6;
    divisor_7  <= divisor_6;
    origin_7   <= origin_6;
    neighbor_7 <= neighbor_6;
  end

  // Stage 8: remainder below 2 * divisor, so its low 19 bits are exact
  logic [REMAINDER_BITS-1:0] remainder_8;
  logic [17:0] divisor_8;
  logic [15:0] slot_base_8;
  logic        neighbor_8;

  always_ff @(posedge clk) begin
    remainder_8 <= t_low_7 - REMAINDER_BITS'(quotient_7 * REMAINDER_BITS'(divisor_7));
    divisor_8   <= divisor_7;
    slot_base_8 <= origin_7 + (neighbor_7 ? quotient_7[15:0] : 16'd0);
    neighbor_8  <= neighbor_7;
  end

  // Correct the estimate once
  logic correction;

  assign correction = neighbor_8 && (remainder_8 >= REMAINDER_BITS'(divisor_8));
  assign slot       = slot_base_8 + 16'(correction);

endmodule
