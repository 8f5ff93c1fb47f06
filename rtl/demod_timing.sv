// Symbol timing and slicer, ten samples a symbol
module demod_timing (
  input  logic clk,
  input  logic rst_n,
  input  logic restart,
  input  logic tracking,
  input  logic disc_valid,
  input  logic disc_bit,
  output logic bit_valid,
  output logic bit_value
);

  logic [3:0] phase;
  logic [3:0] current;
  logic [3:0] following;
  logic       last_sign;
  logic       transition;
  logic [1:0] votes;

  // Place this sample in the symbol and steer the next one
  always_comb begin
    transition = (disc_bit != last_sign);
    current    = (transition && !tracking) ? 4'd0 : phase;
    following  = (current == 4'd9) ? 4'd0 : current + 4'd1;
    if (transition && tracking) begin
      if (current >= 4'd1 && current <= 4'd3) begin
        following = current;
      end else if (current == 4'd7) begin
        following = 4'd9;
      end else if (current == 4'd8) begin
        following = 4'd0;
      end else if (current == 4'd9) begin
        following = 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= '0;
      last_sign <= 1'b0;
      votes     <= '0;
      bit_valid <= 1'b0;
      bit_value <= 1'b0;
    end else if (restart) begin
      phase     <= '0;
      last_sign <= 1'b0;
      votes     <= '0;
      bit_valid <= 1'b0;
    end else begin
      bit_valid <= 1'b0;
      if (disc_valid) begin
        last_sign <= disc_bit;
        phase     <= following;

        // Vote over the three middle samples
        if (current == 4'd4) begin
          votes <= {1'b0, disc_bit};
        end else if (current == 4'd5) begin
          votes <= votes + {1'b0, disc_bit};
        end else if (current == 4'd6) begin
          bit_valid <= 1'b1;
          bit_value <= (votes + {1'b0, disc_bit}) >= 2'd2;
        end
      end
    end
  end

endmodule
