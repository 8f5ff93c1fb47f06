// Clear-channel decision per slice
module cca_decision #(
  parameter int N_SLICES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [N_SLICES-1:0][15:0] energy,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [N_SLICES-1:0]       energy_valid,
  input  logic [N_SLICES-1:0]       preamble_seen,
  input  logic                      carrier_sense,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]               threshold,
  output logic [N_SLICES-1:0]       busy
);

  // Compare every slice's energy with the threshold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int k = 0; k < N_SLICES; k++) begin
        busy[k] <= energy[k] > threshold;
      end
    end
  end

endmodule
