// Hash reduction by reciprocal
module hop_reduce (
  input  logic        clk,

  // stage 12 inputs
  input  logic [31:0] value,
  input  logic [8:0]  modulus,
  input  logic [31:0] recip,

  // stage 14 output
  output logic [8:0]  remainder
);

  localparam int BITS = 10;

  // Stage 13: quotient estimate, floor(value * recip / 2^32)
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BITS-1:0] quotient_13;
  logic [BITS-1:0] value_13;
  logic [8:0]      modulus_13;

  assign product = 64'(value) * 64'(recip);

  always_ff @(posedge clk) begin
    quotient_13 <= product[32+BITS-1:32];
    value_13    <= value[BITS-1:0];
    modulus_13  <= modulus;
  end

  // Stage 14: remainder below 2 * modulus, so its low 10 bits are exact
  logic [BITS-1:0] estimate_14;
  logic [8:0]      modulus_14;

  always_ff @(posedge clk) begin
    estimate_14 <= value_13 - BITS'(quotient_13 * BITS'(modulus_13));
    modulus_14  <= modulus_13;
  end

  // Correct the estimate once
  logic [8:0] corrected;

  assign corrected = estimate_14[8:0] - modulus_14;
  assign remainder = estimate_14 >= BITS'(modulus_14) ? corrected[8:0] : estimate_14[8:0];

endmodule
