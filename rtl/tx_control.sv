// Transmit sequencing
module tx_control
  import wisun_pkg::*;
#(
  parameter int N_SLICES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]         now_us,
  input  bb_config_t          config_bb,
  input  logic [31:0]         frame_header,
  input  logic [11:0]         frame_length,
  input  channel_t            txr_channel,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                frame_valid,
  input  logic                frame_length_error,
  output logic                frame_release,

  output logic                tx_req_valid,
  input  logic                tx_req_ready,
  output logic [1:0]          tx_req_source,
  output logic [8:0]          tx_req_neighbor,
  output channel_t            tx_req_channel,
  output logic                tx_req_no_cca,

  input  logic                txr_valid,
  input  logic [1:0]          txr_status,

  input  logic                cca_valid,
  input  logic                cca_ok,
  input  logic [2:0]          cca_slice,
  input  logic [N_SLICES-1:0] cca_busy,
  output logic                cca_release,

  output logic                mod_start,
  output logic [2:0]          mod_rate,
  output logic                mod_gfsk,
  output logic                mod_fcs32,
  output logic [10:0]         mod_length,
  input  logic                mod_done,

  output logic                tx_busy,
  output logic [3:0]          tx_status_code,
  output logic [15:0]         tx_count
);

  // Header fields, stable while the frame is held
  logic header_no_cca;

  assign tx_req_source   = frame_header[1:0];
  assign header_no_cca   = frame_header[2];
  assign mod_gfsk        = frame_header[3];
  assign mod_rate        = frame_header[6:4];
  assign mod_fcs32       = frame_header[7];
  assign tx_req_channel  = frame_header[17:8];
  assign tx_req_neighbor = frame_header[26:18];
  assign tx_req_no_cca   = header_no_cca;
  assign mod_length      = frame_length[10:0];

  // Microsecond ticks from the time base
  logic time_lsb;
  logic us_tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_lsb <= 1'b0;
    end else begin
      time_lsb <= now_us[0];
    end
  end

  assign us_tick = now_us[0] ^ time_lsb;

  // Sequence states
  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    WAIT_HOP,
    WAIT_CCA,
    WAIT_TIME,
    SEND
  } state_t;

  state_t state;

  // Wait timer, loaded when the synthesizer is loaded
  // It ends on the tick after it reaches 0, so at least the full wait has passed whatever the phase of the
  // time base at the start.
  logic [16:0] remaining;
  logic        time_up;
  logic [16:0] wait_us;

  assign wait_us = header_no_cca ? {1'b0, config_bb.settle_us} : {1'b0, config_bb.settle_us} + {1'b0, config_bb.cca_window_us};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      time_up   <= 1'b0;
    end else if (state == WAIT_HOP) begin
      remaining <= wait_us;
      time_up   <= 1'b0;
    end else if (us_tick) begin
      if (remaining == '0) begin
        time_up <= 1'b1;
      end else begin
        remaining <= remaining - 17'd1;
      end
    end
  end

  // Channel state of the CCA slice
  logic [2:0] slice;
  logic       slice_busy;

  assign slice_busy = (32'(slice) < N_SLICES) ? cca_busy[slice[$clog2(N_SLICES)-1:0]] : 1'b1;

  // Outcome of the frame
  logic       finish;
  logic [3:0] outcome;

  always_comb begin
    finish  = 1'b0;
    outcome = TX_NONE;
    case (state)
      IDLE: begin
        finish  = frame_valid & frame_length_error;
        outcome = TX_LENGTH;
      end
      WAIT_HOP: begin
        finish  = txr_valid & (txr_status != HOP_OK);
        outcome = (txr_status == HOP_PLAN_OFF) ? TX_PLAN_OFF : TX_INVALID;
      end
      WAIT_CCA: begin
        finish  = cca_valid & ~cca_ok;
        outcome = TX_NO_SLICE;
      end
      WAIT_TIME: begin
        finish  = time_up & ~header_no_cca & slice_busy;
        outcome = TX_BUSY;
      end
      SEND: begin
        finish  = mod_done;
        outcome = TX_SENT;
      end
      default: begin
      end
    endcase
  end

  // Step the sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      tx_req_valid <= 1'b0;
      slice        <= '0;
      mod_start    <= 1'b0;
      cca_release  <= 1'b0;
    end else begin
      mod_start   <= 1'b0;
      cca_release <= 1'b0;
      case (state)
        IDLE: begin
          if (frame_valid && !frame_length_error) begin
            state        <= REQUEST;
            tx_req_valid <= 1'b1;
          end
        end
        REQUEST: begin
          if (tx_req_ready) begin
            state        <= WAIT_HOP;
            tx_req_valid <= 1'b0;
          end
        end
        WAIT_HOP: begin
          if (txr_valid) begin
            if (txr_status != HOP_OK) begin
              state <= IDLE;
            end else if (header_no_cca) begin
              state <= WAIT_TIME;
            end else begin
              state <= WAIT_CCA;
            end
          end
        end
        WAIT_CCA: begin
          if (cca_valid) begin
            state <= cca_ok ? WAIT_TIME : IDLE;
            slice <= cca_slice;
          end
        end
        WAIT_TIME: begin
          if (time_up) begin
            cca_release <= ~header_no_cca;
            if (header_no_cca || !slice_busy) begin
              state     <= SEND;
              mod_start <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end
        SEND: begin
          if (mod_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Report the outcome and release the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_status_code <= TX_NONE;
      tx_count       <= '0;
      frame_release  <= 1'b0;
      tx_busy        <= 1'b0;
    end else begin
      frame_release <= finish;
      if (finish) begin
        tx_status_code <= outcome;
        tx_count       <= tx_count + 16'd1;
      end
      if (finish) begin
        tx_busy <= 1'b0;
      end else if (frame_valid) begin
        tx_busy <= 1'b1;
      end
    end
  end

endmodule
