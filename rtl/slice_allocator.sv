// Slice allocator
module slice_allocator
  import wisun_pkg::*;
#(
  parameter int N_SLICES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      res_valid,
  input  logic [1:0]                res_use,
  input  channel_t                  res_channel,
  input  logic                      bc_release,
  input  logic                      cca_release,
  input  logic [N_SLICES-1:0]       slice_receiving,
  input  logic [N_SLICES-1:0]       slice_preamble,

  output channel_t [N_SLICES-1:0]   slice_channel,
  output logic [N_SLICES-1:0]       slice_retune,
  output logic [N_SLICES-1:0][2:0]  slice_uses,

  output logic                      cca_valid,
  output logic                      cca_ok,
  output logic [2:0]                cca_slice,

  output logic [1:0]                commit_cycles,
  output logic [7:0]                rejects,
  input  logic                      stat_clear
);

  // Result decode
  logic use_uc;
  logic use_bc;
  logic use_cca;

  assign use_uc  = res_use == 2'(USE_UC);
  assign use_bc  = res_use == 2'(USE_BC);
  assign use_cca = res_use == 2'(USE_CCA);

  // Slice classes from the registered state alone
  logic [N_SLICES-1:0] busy;
  logic [N_SLICES-1:0] free;
  logic [N_SLICES-1:0] free_after_uc;
  logic [N_SLICES-1:0] victim_bc;
  logic [N_SLICES-1:0] victim_cca;

  always_comb begin
    for (int k = 0; k < N_SLICES; k++) begin
      busy[k]          = slice_receiving[k] | (slice_uses[k] != 3'b000);
      free[k]          = ~busy[k];
      free_after_uc[k] = ~slice_receiving[k] & ~slice_uses[k][USE_BC] & ~slice_uses[k][USE_CCA];
      victim_bc[k]     = free_after_uc[k];
      victim_cca[k]    = ~slice_receiving[k] & ~slice_uses[k][USE_CCA];
    end
  end

  // Pick the lowest free slice and the best victim per use
  logic [N_SLICES-1:0] free_pick;
  logic [N_SLICES-1:0] free_after_uc_pick;
  logic [N_SLICES-1:0] victim_bc_pick;
  logic [N_SLICES-1:0] victim_cca_pick;

  slice_allocator_lowest #(
    .WIDTH (N_SLICES)
  ) u_free (
    .request (free),
    .grant   (free_pick)
  );

  slice_allocator_lowest #(
    .WIDTH (N_SLICES)
  ) u_free_after_uc (
    .request (free_after_uc),
    .grant   (free_after_uc_pick)
  );

  slice_allocator_victim #(
    .WIDTH (N_SLICES)
  ) u_victim_bc (
    .candidate (victim_bc),
    .preamble  (slice_preamble),
    .grant     (victim_bc_pick)
  );

  slice_allocator_victim #(
    .WIDTH (N_SLICES)
  ) u_victim_cca (
    .candidate (victim_cca),
    .preamble  (slice_preamble),
    .grant     (victim_cca_pick)
  );

  // Select the fallback slice by use
  logic [N_SLICES-1:0] fallback;

  always_comb begin
    if (use_uc) begin
      fallback = free_after_uc_pick;
    end else if (free != '0) begin
      fallback = free_pick;
    end else if (use_cca) begin
      fallback = victim_cca_pick;
    end else if (use_bc) begin
      fallback = victim_bc_pick;
    end else begin
      fallback = '0;
    end
  end

  // Compare the result with every busy slice
  // The compare sees the flags before a unicast clear, so that a unicast result on a slice's own channel keeps
  // that slice without a retune.
  logic [N_SLICES-1:0] match;
  logic                any_match;
  logic [N_SLICES-1:0] take;
  logic [N_SLICES-1:0] grant;

  always_comb begin
    for (int k = 0; k < N_SLICES; k++) begin
      match[k] = busy[k] & (slice_channel[k] == res_channel);
    end
  end

  assign any_match = match != '0;
  assign take      = (any_match || !res_valid) ? '0 : fallback;
  assign grant     = res_valid ? (match | take) : '0;

  // Flags cleared this cycle
  logic [2:0] clear_mask;

  assign clear_mask[USE_UC]  = res_valid & use_uc;
  assign clear_mask[USE_BC]  = bc_release;
  assign clear_mask[USE_CCA] = cca_release;

  logic [2:0] use_flag;

  assign use_flag = 3'b001 << res_use;

  // Commit the result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_channel <= '0;
      slice_uses    <= '0;
      slice_retune  <= '0;
    end else begin
      for (int k = 0; k < N_SLICES; k++) begin
        if (take[k]) begin
          slice_channel[k] <= res_channel;
          slice_uses[k]    <= use_flag;
        end else if (match[k] && res_valid) begin
          slice_uses[k] <= (slice_uses[k] & ~clear_mask) | use_flag;
        end else begin
          slice_uses[k] <= slice_uses[k] & ~clear_mask;
        end
      end
      slice_retune <= take;
    end
  end

  // Report the CCA slice
  logic [2:0] grant_index;

  always_comb begin
    grant_index = '0;
    for (int k = 0; k < N_SLICES; k++) begin
      grant_index = grant_index | (grant[k] ? 3'(k) : 3'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cca_valid <= 1'b0;
      cca_ok    <= 1'b0;
      cca_slice <= '0;
    end else begin
      cca_valid <= res_valid & use_cca;
      cca_ok    <= grant != '0;
      cca_slice <= grant_index;
    end
  end

  // Statistics, one cycle behind the commit to keep the counter out of the loop
  logic committed;
  logic rejected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= 1'b0;
      rejected  <= 1'b0;
    end else begin
      committed <= grant != '0;
      rejected  <= res_valid & (grant == '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_cycles <= '0;
      rejects       <= '0;
    end else begin
      if (committed) begin
        commit_cycles <= 2'd1;
      end else if (stat_clear) begin
        commit_cycles <= 2'd0;
      end
      if (stat_clear) begin
        rejects <= {7'd0, rejected};
      end else if (rejected && rejects != 8'hFF) begin
        rejects <= rejects + 8'd1;
      end
    end
  end

endmodule
