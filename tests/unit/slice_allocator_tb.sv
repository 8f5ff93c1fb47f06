// Slice allocator against the reference model's vectors
module slice_allocator_tb;
  import wisun_pkg::*;

  localparam int N_SLICES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  logic                      res_valid = 1'b0;
  logic [1:0]                res_use = '0;
  channel_t                  res_channel = '0;
  logic                      bc_release = 1'b0;
  logic                      cca_release = 1'b0;
  logic [N_SLICES-1:0]       slice_receiving = '0;
  logic [N_SLICES-1:0]       slice_preamble = '0;
  logic                      stat_clear = 1'b0;
  channel_t [N_SLICES-1:0]   slice_channel;
  logic [N_SLICES-1:0]       slice_retune;
  logic [N_SLICES-1:0][2:0]  slice_uses;
  logic                      cca_valid;
  logic                      cca_ok;
  logic [2:0]                cca_slice;
  logic [1:0]                commit_cycles;
  logic [7:0]                rejects;

  slice_allocator #(
    .N_SLICES (N_SLICES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .res_valid       (res_valid),
    .res_use         (res_use),
    .res_channel     (res_channel),
    .bc_release      (bc_release),
    .cca_release     (cca_release),
    .slice_receiving (slice_receiving),
    .slice_preamble  (slice_preamble),
    .slice_channel   (slice_channel),
    .slice_retune    (slice_retune),
    .slice_uses      (slice_uses),
    .cca_valid       (cca_valid),
    .cca_ok          (cca_ok),
    .cca_slice       (cca_slice),
    .commit_cycles   (commit_cycles),
    .rejects         (rejects),
    .stat_clear      (stat_clear)
  );

  int errors = 0;
  int vectors = 0;

  // Compare one field and report the first mismatches
  task automatic expect_equal(string name, logic [63:0] actual, logic [63:0] expected);
    if (actual !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("vector %0d: %s is %h, model says %h", vectors, name, actual, expected);
      end
    end
  endtask

  initial begin
    string path;
    string line;
    int    file;
    int    fields;
    logic [63:0] in_valid, in_use, in_channel, in_bc, in_cca, in_receiving, in_preamble, in_clear;
    logic [63:0] exp_channels, exp_uses, exp_retune, exp_cca_valid, exp_cca_ok, exp_cca_slice;
    logic [63:0] exp_commit, exp_rejects;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("no +vectors= file given");
      $display("UNIT FAIL");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      $display("UNIT FAIL");
      $finish;
    end
    $display("reading %s", path);

    // Reset
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Apply each vector and check the state after the edge
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                       in_valid, in_use, in_channel, in_bc, in_cca, in_receiving, in_preamble, in_clear,
                       exp_channels, exp_uses, exp_retune, exp_cca_valid, exp_cca_ok, exp_cca_slice,
                       exp_commit, exp_rejects);
      if (fields != 16) begin
        $display("vector %0d: %0d fields in '%s'", vectors, fields, line);
        errors++;
        break;
      end
      res_valid       = in_valid[0];
      res_use         = in_use[1:0];
      res_channel     = in_channel[9:0];
      bc_release      = in_bc[0];
      cca_release     = in_cca[0];
      slice_receiving = in_receiving[N_SLICES-1:0];
      slice_preamble  = in_preamble[N_SLICES-1:0];
      stat_clear      = in_clear[0];
      @(posedge clk);
      #1;
      expect_equal("slice_channel", 64'(slice_channel), exp_channels);
      expect_equal("slice_uses", 64'(slice_uses), exp_uses);
      expect_equal("slice_retune", 64'(slice_retune), exp_retune);
      expect_equal("cca_valid", 64'(cca_valid), exp_cca_valid);
      if (cca_valid) begin
        expect_equal("cca_ok", 64'(cca_ok), exp_cca_ok);
        expect_equal("cca_slice", 64'(cca_slice), exp_cca_slice);
      end
      expect_equal("commit_cycles", 64'(commit_cycles), exp_commit);
      expect_equal("rejects", 64'(rejects), exp_rejects);
      vectors++;
      if (vectors % 1000 == 0) begin
        $display("%0d vectors, %0d errors", vectors, errors);
      end
      @(negedge clk);
    end
    $fclose(file);

    $display("%0d vectors checked, %0d errors", vectors, errors);
    if (errors == 0 && vectors > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
