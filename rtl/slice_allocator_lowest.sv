// Lowest set request as a one-hot grant
module slice_allocator_lowest #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  always_comb begin
    for (int k = 0; k < WIDTH; k++) begin
      grant[k] = request[k];
      for (int j = 0; j < k; j++) begin
        grant[k] = grant[k] & ~request[j];
      end
    end
  end

endmodule
