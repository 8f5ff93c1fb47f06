// DH1CF hash pipeline
module hop_hash (
  input  logic        clk,

  // stage 3 inputs
  input  logic [31:0] b_word,
  input  logic [31:0] c_word,

  // stage 8 input
  input  logic [15:0] slot,

  // stage 12 output
  output logic [31:0] hash
);

  localparam logic [31:0] INIT = 32'hDEADBEEF + 32'd12;
  localparam int DELAY = 5;

  function automatic logic [31:0] rot(input logic [31:0] value, input int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  // Mix b and c ahead of the slot, since they do not depend on it
  logic [31:0] b_start;
  logic [31:0] c_start;
  logic [31:0] c_first;

  assign b_start = INIT + b_word;
  assign c_start = INIT + c_word;
  assign c_first = (c_start ^ b_start) - rot(b_start, 14);

  // Delay b and c to the slot
  logic [63:0] wait_line [DELAY];

  always_ff @(posedge clk) begin
    wait_line[0] <= {b_start, c_first};
    for (int i = 1; i < DELAY; i++) begin
      wait_line[i] <= wait_line[i-1];
    end
  end

  // Stage 9: start a
  logic [31:0] a_9;
  logic [31:0] b_9;
  logic [31:0] c_9;

  always_ff @(posedge clk) begin
    a_9 <= INIT + 32'(slot);
    b_9 <= wait_line[DELAY-1][63:32];
    c_9 <= wait_line[DELAY-1][31:0];
  end

  // Stage 10: a and b
  logic [31:0] a_mix_9;
  logic [31:0] a_10;
  logic [31:0] b_10;
  logic [31:0] c_10;

  assign a_mix_9 = (a_9 ^ c_9) - rot(c_9, 11);

  always_ff @(posedge clk) begin
    a_10 <= a_mix_9;
    b_10 <= (b_9 ^ a_mix_9) - rot(a_mix_9, 25);
    c_10 <= c_9;
  end

  // Stage 11: c and a
  logic [31:0] c_mix_10;
  logic [31:0] a_11;
  logic [31:0] b_11;
  logic [31:0] c_11;

  assign c_mix_10 = (c_10 ^ b_10) - rot(b_10, 16);

  always_ff @(posedge clk) begin
    a_11 <= (a_10 ^ c_mix_10) - rot(c_mix_10, 4);
    b_11 <= b_10;
    c_11 <= c_mix_10;
  end

  // Stage 12: b and the final c
  logic [31:0] b_mix_11;

  assign b_mix_11 = (b_11 ^ a_11) - rot(a_11, 14);

  always_ff @(posedge clk) begin
    hash <= (c_11 ^ b_mix_11) - rot(b_mix_11, 24);
  end

endmodule
