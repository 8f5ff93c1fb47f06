// Baseband register file
module config_registers
  import wisun_pkg::*;
#(
  parameter int N_SLICES = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           cfg_req,
  input  logic                           cfg_write,
  input  logic [15:0]                    cfg_addr,
  input  logic [31:0]                    cfg_wdata,
  output logic                           cfg_ack,
  output logic [31:0]                    cfg_rdata,
  output logic                           cfg_unmapped,

  output bb_config_t                     config_bb,
  output plan_cfg_t [N_PLANS-1:0]        plan_cfg,

  input  logic                           init_done,
  input  logic                           tx_busy,
  input  logic                           sweep_busy,
  input  logic [39:0]                    now_us,
  input  logic [15:0]                    uc_slot,
  input  logic [15:0]                    bc_slot,
  input  logic [3:0]                     tx_status_code,
  input  logic [15:0]                    tx_count,
  input  logic [1:0]                     alloc_commit_cycles,
  input  logic [7:0]                     alloc_rejects,
  output logic                           alloc_stat_clear,
  input  channel_t [N_SLICES-1:0]        slice_channel,
  input  logic [N_SLICES-1:0][2:0]       slice_uses,
  input  logic [N_SLICES-1:0]            slice_receiving,
  input  logic [N_SLICES-1:0][7:0]       slice_drops,

  output logic                           tbl_req_valid,
  input  logic                           tbl_req_ready,
  output logic [1:0]                     tbl_req_kind,
  output logic [8:0]                     tbl_req_index,
  output logic                           tbl_req_list,
  output logic [159:0]                   tbl_req_wdata,
  input  logic                           tbl_done,
  input  logic [159:0]                   tbl_rdata,

  output logic                           sweep_start
);

  // Register addresses, low byte within page 0x01
  localparam logic [7:0] ADDR_STATUS       = 8'h00;
  localparam logic [7:0] ADDR_TIME_LO      = 8'h01;
  localparam logic [7:0] ADDR_TIME_HI      = 8'h02;
  localparam logic [7:0] ADDR_SCHED_CTRL   = 8'h03;
  localparam logic [7:0] ADDR_OWN_EUI_HI   = 8'h04;
  localparam logic [7:0] ADDR_OWN_EUI_LO   = 8'h05;
  localparam logic [7:0] ADDR_UC_SCHED     = 8'h06;
  localparam logic [7:0] ADDR_BC_SCHED     = 8'h07;
  localparam logic [7:0] ADDR_BC_DWELL     = 8'h08;
  localparam logic [7:0] ADDR_SLOTS        = 8'h09;
  localparam logic [7:0] ADDR_TX_LEAD      = 8'h0A;
  localparam logic [7:0] ADDR_SETTLE       = 8'h0B;
  localparam logic [7:0] ADDR_TX_STATUS    = 8'h0C;
  localparam logic [7:0] ADDR_ALLOC_STAT   = 8'h0D;
  localparam logic [7:0] ADDR_RX_MODE      = 8'h10;
  localparam logic [7:0] ADDR_SFD          = 8'h11;
  localparam logic [7:0] ADDR_ENERGY_CFG   = 8'h12;
  localparam logic [7:0] ADDR_CCA_CTRL     = 8'h13;
  localparam logic [7:0] ADDR_CCA_WINDOW   = 8'h14;
  localparam logic [7:0] ADDR_TX_MODE      = 8'h20;
  localparam logic [7:0] ADDR_NBR_CMD      = 8'h85;
  localparam logic [7:0] ADDR_PLAN_DATA_LO = 8'h88;
  localparam logic [7:0] ADDR_PLAN_DATA_HI = 8'h89;
  localparam logic [7:0] ADDR_PLAN_CMD     = 8'h8A;
  localparam logic [7:0] ADDR_SWEEP        = 8'h90;

  localparam logic [7:0] PAGE = 8'h01;

  // Capture the access
  // The request fields come held from the ring domain. They are sampled
  // here once, in the cycle after cfg_req, and used only from these flops.
  logic        access;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req) begin
      access_write <= cfg_write;
      access_addr  <= cfg_addr;
      access_wdata <= cfg_wdata;
    end
  end

  // Address groups
  logic [7:0] offset;
  logic       in_page;
  logic       is_slice;
  logic       is_plan;
  logic       is_nbr_data;
  logic [1:0] plan_index;
  logic [2:0] plan_field;
  logic [2:0] slice_index;
  logic [2:0] nbr_bank;

  assign offset      = access_addr[7:0];
  assign in_page     = access_addr[15:8] == PAGE;
  assign is_slice    = (offset[7:3] == 5'b0_0011) && (32'(offset[2:0]) < N_SLICES);
  assign is_plan     = (offset[7:5] == 3'b010) && (offset[2:0] != 3'd7);
  assign is_nbr_data = (offset[7:3] == 5'b1000_0) && (offset[2:0] < 3'd5);
  assign plan_index  = offset[4:3];
  assign plan_field  = offset[2:0];
  assign slice_index = offset[2:0];
  assign nbr_bank    = offset[2:0];

  // Storage
  bb_config_t              settings;
  plan_cfg_t [N_PLANS-1:0] plans;
  logic [7:0]              time_hi;
  logic [4:0][31:0]        nbr_data;
  logic [31:0]             plan_data_lo;
  logic [31:0]             plan_data_hi;

  // Read multiplexer
  logic [31:0] read_data;
  logic        mapped;

  always_comb begin
    read_data = 32'd0;
    mapped = 1'b1;
    if (is_slice) begin
      for (int k = 0; k < N_SLICES; k++) begin
        if (32'(slice_index) == k) begin
          read_data[9:0]   = slice_channel[k];
          read_data[12:10] = slice_uses[k];
          read_data[13]    = slice_receiving[k];
          read_data[23:16] = slice_drops[k];
        end
      end
    end else if (is_plan) begin
      case (plan_field)
        3'd0: begin
          read_data[8:0]   = plans[plan_index].count;
          read_data[24:16] = plans[plan_index].allowed;
          read_data[31]    = plans[plan_index].enable;
        end
        3'd1: read_data = plans[plan_index].recip_count;
        3'd2: read_data = plans[plan_index].recip_allowed;
        3'd3: read_data[8:0] = plans[plan_index].list_base;
        3'd4: read_data = {plans[plan_index].synth_step, plans[plan_index].synth_base};
        3'd5: read_data[23:0] = plans[plan_index].nco_base;
        default: read_data[23:0] = plans[plan_index].nco_step;
      endcase
    end else if (is_nbr_data) begin
      for (int b = 0; b < 5; b++) begin
        if (nbr_bank == 3'(b)) begin
          read_data = nbr_data[b];
        end
      end
    end else begin
      case (offset)
        ADDR_STATUS:       read_data[2:0] = {sweep_busy, tx_busy, init_done};
        ADDR_TIME_LO:      read_data = now_us[31:0];
        ADDR_TIME_HI:      read_data[7:0] = time_hi;
        ADDR_SCHED_CTRL:   read_data[1:0] = {settings.bc_enable, settings.uc_enable};
        ADDR_OWN_EUI_HI:   read_data = settings.own_eui[63:32];
        ADDR_OWN_EUI_LO:   read_data = settings.own_eui[31:0];
        ADDR_UC_SCHED:     read_data[9:0] = {settings.uc_plan, settings.uc_dwell_ms};
        ADDR_BC_SCHED:     read_data[23:0] = settings.bc_interval_ms;
        ADDR_BC_DWELL:     read_data = {settings.bsi, 6'd0, settings.bc_plan, settings.bc_dwell_ms};
        ADDR_SLOTS:        read_data = {bc_slot, uc_slot};
        ADDR_TX_LEAD:      read_data[15:0] = settings.tx_lead_us;
        ADDR_SETTLE:       read_data[15:0] = settings.settle_us;
        ADDR_TX_STATUS:    read_data = {tx_count, 12'd0, tx_status_code};
        ADDR_ALLOC_STAT:   read_data[15:0] = {alloc_rejects, 6'd0, alloc_commit_cycles};
        ADDR_RX_MODE:      read_data = {settings.sfd_timeout, settings.preamble_bits, 5'd0, settings.rx_rate};
        ADDR_SFD:          read_data[15:0] = settings.sfd;
        ADDR_ENERGY_CFG:   read_data[3:0] = settings.energy_window;
        ADDR_CCA_CTRL:     read_data[15:0] = settings.cca_threshold;
        ADDR_CCA_WINDOW:   read_data[15:0] = settings.cca_window_us;
        ADDR_TX_MODE:      read_data = {settings.tx_deviation, 8'd0, settings.tx_preamble_bytes};
        ADDR_NBR_CMD:      read_data = 32'd0;
        ADDR_PLAN_DATA_LO: read_data = plan_data_lo;
        ADDR_PLAN_DATA_HI: read_data = plan_data_hi;
        ADDR_PLAN_CMD:     read_data = 32'd0;
        ADDR_SWEEP:        read_data = 32'd0;
        default:           mapped = 1'b0;
      endcase
    end
    if (!in_page) begin
      mapped = 1'b0;
    end
  end

  // Access strobes
  logic read_strobe;
  logic write_strobe;
  logic table_command;

  assign read_strobe   = access && !access_write && mapped;
  assign write_strobe  = access && access_write && mapped;
  assign table_command = write_strobe && ((offset == ADDR_NBR_CMD) || (offset == ADDR_PLAN_CMD));

  // Control and receiver settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings <= '0;
    end else if (write_strobe) begin
      case (offset)
        ADDR_SCHED_CTRL: begin
          settings.uc_enable <= access_wdata[0];
          settings.bc_enable <= access_wdata[1];
        end
        ADDR_OWN_EUI_HI: settings.own_eui[63:32] <= access_wdata;
        ADDR_OWN_EUI_LO: settings.own_eui[31:0] <= access_wdata;
        ADDR_UC_SCHED: begin
          settings.uc_dwell_ms <= access_wdata[7:0];
          settings.uc_plan     <= access_wdata[9:8];
        end
        ADDR_BC_SCHED: settings.bc_interval_ms <= access_wdata[23:0];
        ADDR_BC_DWELL: begin
          settings.bc_dwell_ms <= access_wdata[7:0];
          settings.bc_plan     <= access_wdata[9:8];
          settings.bsi         <= access_wdata[31:16];
        end
        ADDR_TX_LEAD: settings.tx_lead_us <= access_wdata[15:0];
        ADDR_SETTLE:  settings.settle_us <= access_wdata[15:0];
        ADDR_RX_MODE: begin
          settings.rx_rate       <= access_wdata[2:0];
          settings.preamble_bits <= access_wdata[15:8];
          settings.sfd_timeout   <= access_wdata[31:16];
        end
        ADDR_SFD:        settings.sfd <= access_wdata[15:0];
        ADDR_ENERGY_CFG: settings.energy_window <= access_wdata[3:0];
        ADDR_CCA_CTRL:   settings.cca_threshold <= access_wdata[15:0];
        ADDR_CCA_WINDOW: settings.cca_window_us <= access_wdata[15:0];
        ADDR_TX_MODE: begin
          settings.tx_preamble_bytes <= access_wdata[7:0];
          settings.tx_deviation      <= access_wdata[31:16];
        end
        default: begin
        end
      endcase
    end
  end

  // Carrier sense is reserved and stays off
  always_comb begin
    config_bb = settings;
    config_bb.cca_carrier_sense = 1'b0;
  end

  // Channel plans
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plans <= '0;
    end else if (write_strobe && is_plan) begin
      case (plan_field)
        3'd0: begin
          plans[plan_index].count   <= access_wdata[8:0];
          plans[plan_index].allowed <= access_wdata[24:16];
          plans[plan_index].enable  <= access_wdata[31];
        end
        3'd1: plans[plan_index].recip_count <= access_wdata;
        3'd2: plans[plan_index].recip_allowed <= access_wdata;
        3'd3: plans[plan_index].list_base <= access_wdata[8:0];
        3'd4: begin
          plans[plan_index].synth_base <= access_wdata[15:0];
          plans[plan_index].synth_step <= access_wdata[31:16];
        end
        3'd5: plans[plan_index].nco_base <= access_wdata[23:0];
        default: plans[plan_index].nco_step <= access_wdata[23:0];
      endcase
    end
  end

  assign plan_cfg = plans;

  // Latch the time base high byte on a TIME_LO read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_hi <= '0;
    end else if (read_strobe && (offset == ADDR_TIME_LO)) begin
      time_hi <= now_us[39:32];
    end
  end

  // Clear the allocator statistics in the cycle whose values the read
  // captures, so that every result is in exactly one read
  assign alloc_stat_clear = read_strobe && (offset == ADDR_ALLOC_STAT);

  // Pulse the sweep start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_start <= 1'b0;
    end else begin
      sweep_start <= write_strobe && (offset == ADDR_SWEEP) && access_wdata[0];
    end
  end

  // Table command
  // The command is held until init_done, so nothing reaches the hop engine
  // during its reset walk.
  logic table_request;
  logic table_wait;

  assign tbl_req_valid = table_request && init_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_request <= 1'b0;
      table_wait    <= 1'b0;
      tbl_req_kind  <= TBL_NBR_READ;
      tbl_req_index <= '0;
      tbl_req_list  <= 1'b0;
    end else begin
      if (table_command) begin
        table_request <= 1'b1;
        table_wait    <= 1'b1;
        if (offset == ADDR_NBR_CMD) begin
          tbl_req_kind  <= access_wdata[16] ? TBL_NBR_WRITE : TBL_NBR_READ;
          tbl_req_index <= access_wdata[8:0];
          tbl_req_list  <= 1'b0;
        end else begin
          tbl_req_kind  <= access_wdata[16] ? TBL_PLAN_WRITE : TBL_PLAN_READ;
          tbl_req_index <= {3'd0, access_wdata[5:0]};
          tbl_req_list  <= access_wdata[8];
        end
      end
      if (tbl_req_valid && tbl_req_ready) begin
        table_request <= 1'b0;
      end
      if (table_wait && !table_request && tbl_done) begin
        table_wait <= 1'b0;
      end
    end
  end

  // A plan word travels in the low 64 bits
  assign tbl_req_wdata[159:64] = {nbr_data[4], nbr_data[3], nbr_data[2]};
  assign tbl_req_wdata[63:0]   = tbl_req_kind[1] ? {plan_data_hi, plan_data_lo} : {nbr_data[1], nbr_data[0]};

  // Holding registers
  logic table_read_done;

  assign table_read_done = table_wait && !table_request && tbl_done && !tbl_req_kind[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nbr_data     <= '0;
      plan_data_lo <= '0;
      plan_data_hi <= '0;
    end else if (table_read_done) begin
      if (tbl_req_kind[1]) begin
        plan_data_lo <= tbl_rdata[31:0];
        plan_data_hi <= tbl_rdata[63:32];
      end else begin
        nbr_data <= tbl_rdata;
      end
    end else if (write_strobe) begin
      for (int b = 0; b < 5; b++) begin
        if (is_nbr_data && (nbr_bank == 3'(b))) begin
          nbr_data[b] <= access_wdata;
        end
      end
      if (offset == ADDR_PLAN_DATA_LO) begin
        plan_data_lo <= access_wdata;
      end
      if (offset == ADDR_PLAN_DATA_HI) begin
        plan_data_hi <= access_wdata;
      end
    end
  end

  // Response
  // A table command answers once the memory access is done, every other
  // access in the cycle after its capture.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack      <= 1'b0;
      cfg_unmapped <= 1'b0;
    end else begin
      cfg_ack <= (access && !table_command) || (table_wait && !table_request && tbl_done);
      if (access) begin
        cfg_unmapped <= !mapped;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      cfg_rdata <= read_data;
    end
  end

endmodule
