// Complex mixer, one shared multiplier
module demod_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_valid,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic [2:1]         step,
  input  logic [7:0]         trig_magnitude,
  input  logic               trig_negative,
  output logic signed [11:0] product,
  output logic               product_negative
);

  logic signed [11:0] held_i;
  logic signed [11:0] held_q;
  logic signed [11:0] operand;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [19:0] full_product;
  /* verilator lint_on UNUSEDSIGNAL */

  // Form I cos, Q cos, Q sin, -I sin in turn, the operand chosen a cycle ahead

  // Keep the product scaled by 2^-8
  assign full_product = operand * $signed({1'b0, trig_magnitude});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_i           <= '0;
      held_q           <= '0;
      operand          <= '0;
      product          <= '0;
      product_negative <= 1'b0;
    end else begin
      if (sample_valid) begin
        held_i <= sample_i;
        held_q <= sample_q;
      end
      if (sample_valid) begin
        operand <= sample_i;
      end else if (step[1] || step[2]) begin
        operand <= held_q;
      end else begin
        operand <= held_i;
      end
      product          <= full_product[19:8];
      product_negative <= trig_negative;
    end
  end

endmodule
