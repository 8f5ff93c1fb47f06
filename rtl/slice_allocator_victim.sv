// Preemption choice: a candidate without preamble first, then the lowest index
module slice_allocator_victim #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0] candidate,
  input  logic [WIDTH-1:0] preamble,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] quiet;
  logic [WIDTH-1:0] quiet_pick;
  logic [WIDTH-1:0] any_pick;

  assign quiet = candidate & ~preamble;

  slice_allocator_lowest #(
    .WIDTH (WIDTH)
  ) u_quiet (
    .request (quiet),
    .grant   (quiet_pick)
  );

  slice_allocator_lowest #(
    .WIDTH (WIDTH)
  ) u_any (
    .request (candidate),
    .grant   (any_pick)
  );

  assign grant = (quiet != '0) ? quiet_pick : any_pick;

endmodule
