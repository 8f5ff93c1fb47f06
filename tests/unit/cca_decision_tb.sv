// CCA decision against a direct compare
module cca_decision_tb;

  localparam int N_SLICES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic [N_SLICES-1:0][15:0] energy = '0;
  logic [N_SLICES-1:0]       energy_valid = '0;
  logic [N_SLICES-1:0]       preamble_seen = '0;
  logic [15:0]               threshold = '0;
  logic [N_SLICES-1:0]       busy;
  logic [N_SLICES-1:0]       expected;

  cca_decision #(
    .N_SLICES (N_SLICES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .energy        (energy),
    .energy_valid  (energy_valid),
    .preamble_seen (preamble_seen),
    .threshold     (threshold),
    .carrier_sense (1'b0),
    .busy          (busy)
  );

  int errors = 0;

  initial begin
    repeat (3) @(negedge clk);
    if (busy != '0) begin
      errors++;
      $display("busy %b in reset", busy);
    end
    rst_n = 1'b1;

    // Random energies around the threshold, equal values included
    $display("random energies against the threshold");
    for (int i = 0; i < 2000; i++) begin
      threshold = 16'($urandom);
      for (int k = 0; k < N_SLICES; k++) begin
        case ($urandom_range(3))
          0: energy[k] = threshold;
          1: energy[k] = threshold + 16'd1;
          2: energy[k] = threshold - 16'd1;
          default: energy[k] = 16'($urandom);
        endcase
        expected[k] = energy[k] > threshold;
      end
      energy_valid  = N_SLICES'($urandom);
      preamble_seen = N_SLICES'($urandom);
      @(negedge clk);
      if (busy !== expected) begin
        errors++;
        if (errors <= 10) begin
          $display("threshold %h energy %h: busy %b, expected %b", threshold, energy, busy, expected);
        end
      end
    end

    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
