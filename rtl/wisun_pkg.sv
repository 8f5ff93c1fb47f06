// Shared types and sizes
package wisun_pkg;

  localparam int N_PLANS = 4;
  localparam int SCAN_CHAINS = 8;
  localparam int SWEEP_FIFO_DEPTH = 32;

  typedef struct packed {
    logic [1:0] plan;
    logic [7:0] number;
  } channel_t;

  // use flags of a slice
  localparam int USE_UC  = 0;
  localparam int USE_BC  = 1;
  localparam int USE_CCA = 2;

  // transmit channel sources
  localparam logic [1:0] SRC_UNICAST   = 2'd0;
  localparam logic [1:0] SRC_BROADCAST = 2'd1;
  localparam logic [1:0] SRC_EXPLICIT  = 2'd2;

  // hop results
  localparam logic [1:0] HOP_OK       = 2'd0;
  localparam logic [1:0] HOP_INVALID  = 2'd1;
  localparam logic [1:0] HOP_PLAN_OFF = 2'd2;

  // transmit status codes
  localparam logic [3:0] TX_NONE     = 4'd0;
  localparam logic [3:0] TX_SENT     = 4'd1;
  localparam logic [3:0] TX_INVALID  = 4'd2;
  localparam logic [3:0] TX_PLAN_OFF = 4'd3;
  localparam logic [3:0] TX_BUSY     = 4'd4;
  localparam logic [3:0] TX_NO_SLICE = 4'd5;
  localparam logic [3:0] TX_LENGTH   = 4'd6;

  // table access kinds
  localparam logic [1:0] TBL_NBR_READ   = 2'd0;
  localparam logic [1:0] TBL_NBR_WRITE  = 2'd1;
  localparam logic [1:0] TBL_PLAN_READ  = 2'd2;
  localparam logic [1:0] TBL_PLAN_WRITE = 2'd3;

  typedef struct packed {
    logic        enable;
    logic [8:0]  count;
    logic [8:0]  allowed;
    logic [31:0] recip_count;
    logic [31:0] recip_allowed;
    logic [8:0]  list_base;
    logic [15:0] synth_base;
    logic [15:0] synth_step;
    logic [23:0] nco_base;
    logic [23:0] nco_step;
  } plan_cfg_t;

  typedef struct packed {
    logic        uc_enable;
    logic        bc_enable;
    logic [63:0] own_eui;
    logic [7:0]  uc_dwell_ms;
    logic [1:0]  uc_plan;
    logic [23:0] bc_interval_ms;
    logic [7:0]  bc_dwell_ms;
    logic [1:0]  bc_plan;
    logic [15:0] bsi;
    logic [15:0] tx_lead_us;
    logic [15:0] settle_us;
    logic [2:0]  rx_rate;
    logic [7:0]  preamble_bits;
    logic [15:0] sfd_timeout;
    logic [15:0] sfd;
    logic [3:0]  energy_window;
    logic [15:0] cca_threshold;
    logic        cca_carrier_sense;
    logic [15:0] cca_window_us;
    logic [7:0]  tx_preamble_bytes;
    logic [15:0] tx_deviation;
  } bb_config_t;

endpackage
