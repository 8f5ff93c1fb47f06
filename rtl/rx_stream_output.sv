// Receive stream output queue
module rx_stream_output #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_keep,
  input  logic        write_last,
  input  logic [2:0]  write_id,
  output logic [31:0] tdata,
  output logic [3:0]  tkeep,
  output logic        tlast,
  output logic [2:0]  tid,
  output logic        tvalid,
  input  logic        tready
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int WIDTH = 40;

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS:0]       count;
  logic [WIDTH-1:0]            entry;
  logic                        head_free;
  logic                        unload;
  logic                        bypass;
  logic                        store;

  assign entry = {write_id, write_last, write_keep, write_data};
  assign head_free = !tvalid || tready;
  assign unload = head_free && (count != '0);
  assign bypass = head_free && (count == '0) && write;
  assign store = write && !bypass;

  // Refill the port registers, straight from the input when the queue is empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tvalid <= 1'b0;
      tdata <= 32'd0;
      tkeep <= 4'd0;
      tlast <= 1'b0;
      tid <= 3'd0;
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (unload) begin
        {tid, tlast, tkeep, tdata} <= storage[read_pointer];
        tvalid <= 1'b1;
        read_pointer <= read_pointer + 1'b1;
      end else if (bypass) begin
        {tid, tlast, tkeep, tdata} <= entry;
        tvalid <= 1'b1;
      end else if (head_free) begin
        tvalid <= 1'b0;
      end

      if (store) begin
        write_pointer <= write_pointer + 1'b1;
      end

      count <= count + (POINTER_BITS + 1)'(store) - (POINTER_BITS + 1)'(unload);
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      storage[write_pointer] <= entry;
    end
  end

endmodule
