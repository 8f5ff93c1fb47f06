// Block average of signal power
module demod_energy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [3:0]  window,
  input  logic        power_valid,
  input  logic [17:0] power,
  output logic [15:0] energy,
  output logic        energy_valid
);

  logic [3:0]  window_clamped;
  logic [3:0]  shift;
  logic [11:0] count;
  logic [11:0] count_last;
  logic [30:0] sum;
  logic        sum_carry;
  logic        sum_pending;
  logic [30:0] average;
  logic        finish;

  // Hold the window inside 2 to 12
  always_comb begin
    if (window < 4'd2) begin
      window_clamped = 4'd2;
    end else if (window > 4'd12) begin
      window_clamped = 4'd12;
    end else begin
      window_clamped = window;
    end
  end

  // Take a new window only between blocks, since a change inside one would
  // let the count run past its end and scale a sum of the wrong length
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 4'd2;
    end else if (restart || finish) begin
      shift <= window_clamped;
    end
  end

  assign count_last = 12'((13'd1 << shift) - 13'd1);

  // Power is (I^2 + Q^2) / 2^13 of the filter output, so a full-scale carrier on the channel reads
  // about 32900 and an empty input 0
  assign average = sum >> shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count        <= '0;
      sum          <= '0;
      finish       <= 1'b0;
      sum_carry    <= 1'b0;
      sum_pending  <= 1'b0;
      energy       <= '0;
      energy_valid <= 1'b0;
    end else if (restart) begin
      count        <= '0;
      sum          <= '0;
      finish       <= 1'b0;
      sum_carry    <= 1'b0;
      sum_pending  <= 1'b0;
      energy       <= '0;
      energy_valid <= 1'b0;
    end else begin
      // Add the low bits first and carry into the high bits a cycle later
      sum_pending <= power_valid && (count == count_last);
      finish      <= sum_pending;
      sum_carry   <= 1'b0;
      if (power_valid) begin
        {sum_carry, sum[17:0]} <= {1'b0, sum[17:0]} + {1'b0, power};
        count                  <= (count == count_last) ? '0 : count + 12'd1;
      end
      if (sum_carry) begin
        sum[30:18] <= sum[30:18] + 13'd1;
      end

      // Scale the finished block a cycle later, before the next sample can arrive
      if (finish) begin
        sum          <= '0;
        energy       <= (average[30:16] != '0) ? 16'hFFFF : average[15:0];
        energy_valid <= 1'b1;
      end
    end
  end

endmodule
