// Wi-SUN FSK baseband top
module wisun_bb
  import wisun_pkg::*;
#(
  parameter int N_SLICES = 4
) (
  // synthesizer
  output logic [15:0] synth_word,
  output logic        synth_load,

  // converter, transmit
  output logic [11:0] dac_i,
  output logic [11:0] dac_q,
  output logic        dac_valid,

  // clock and reset
  input  logic        clk_bb,
  input  logic        rst_bb_n,

  // converter, receive
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  input  logic        adc_valid,

  // host, transmit
  input  logic [31:0] tx_axis_tdata,
  input  logic [3:0]  tx_axis_tkeep,
  input  logic        tx_axis_tlast,
  input  logic        tx_axis_tvalid,
  output logic        tx_axis_tready,

  // host, receive
  output logic [31:0] rx_axis_tdata,
  output logic [3:0]  rx_axis_tkeep,
  output logic        rx_axis_tlast,
  output logic [2:0]  rx_axis_tid,
  output logic        rx_axis_tvalid,
  input  logic        rx_axis_tready,

  // register ring
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Resets
  logic bb_rst_n;
  logic ring_rst_n;
  logic bb_alive_ring_n;

  reset_sync u_reset_sync_bb (
    .clk       (clk_bb),
    .rst_in_n  (rst_bb_n),
    .test_mode (test_mode),
    .rst_out_n (bb_rst_n)
  );

  reset_sync u_reset_sync_ring (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  // Baseband reset as seen from the ring domain
  reset_sync u_reset_sync_bb_ring (
    .clk       (clk_ring),
    .rst_in_n  (rst_bb_n),
    .test_mode (test_mode),
    .rst_out_n (bb_alive_ring_n)
  );

  // Converter input register and fan-out stage
  logic [11:0] adc_i_port;
  logic [11:0] adc_q_port;
  logic        adc_valid_port;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        sample_valid;

  always_ff @(posedge clk_bb or negedge bb_rst_n) begin
    if (!bb_rst_n) begin
      adc_i_port     <= '0;
      adc_q_port     <= '0;
      adc_valid_port <= 1'b0;
      sample_i       <= '0;
      sample_q       <= '0;
      sample_valid   <= 1'b0;
    end else begin
      adc_i_port     <= adc_i;
      adc_q_port     <= adc_q;
      adc_valid_port <= adc_valid;
      sample_i       <= adc_i_port;
      sample_q       <= adc_q_port;
      sample_valid   <= adc_valid_port;
    end
  end

  // Configuration
  bb_config_t               config_bb;
  plan_cfg_t [N_PLANS-1:0]  plan_cfg;

  // Time base and schedules
  logic [39:0] now_us;
  logic [15:0] uc_slot;
  logic [15:0] bc_slot;
  logic        uc_req_valid;
  logic        uc_req_ready;
  logic        bc_req_valid;
  logic        bc_req_ready;
  logic        bc_release;

  // Hop engine requests and results
  logic        tx_req_valid;
  logic        tx_req_ready;
  logic [1:0]  tx_req_source;
  logic [8:0]  tx_req_neighbor;
  channel_t    tx_req_channel;
  logic        tx_req_no_cca;
  logic        txr_valid;
  logic [1:0]  txr_status;
  channel_t    txr_channel;
  logic        res_valid;
  logic [1:0]  res_use;
  channel_t    res_channel;
  logic        init_done;

  // Table access
  logic         tbl_req_valid;
  logic         tbl_req_ready;
  logic [1:0]   tbl_req_kind;
  logic [8:0]   tbl_req_index;
  logic         tbl_req_list;
  logic [159:0] tbl_req_wdata;
  logic         tbl_done;
  logic [159:0] tbl_rdata;

  // Sweep
  logic        sweep_start;
  logic        sweep_busy;
  logic        sweep_request;
  logic        sweep_grant;
  logic        sweep_valid;
  logic [31:0] sweep_data;
  logic        sweep_last;
  logic        sweep_credit;

  // Neighbor and plan memories
  logic         nbr_cs;
  logic         nbr_we;
  logic [8:0]   nbr_addr;
  logic [159:0] nbr_wdata;
  logic [159:0] nbr_rdata;
  logic         mask_cs;
  logic         mask_we;
  logic [5:0]   mask_addr;
  logic [63:0]  mask_wdata;
  logic [63:0]  mask_rdata;
  logic         list_cs;
  logic         list_we;
  logic [5:0]   list_addr;
  logic [63:0]  list_wdata;
  logic [63:0]  list_rdata;

  // Slices
  channel_t [N_SLICES-1:0]        slice_channel;
  logic     [N_SLICES-1:0]        slice_retune;
  logic     [N_SLICES-1:0][2:0]   slice_uses;
  logic     [N_SLICES-1:0]        slice_receiving;
  logic     [N_SLICES-1:0]        slice_preamble;
  logic     [N_SLICES-1:0][15:0]  slice_energy;
  logic     [N_SLICES-1:0]        slice_energy_valid;
  logic     [N_SLICES-1:0][7:0]   slice_drops;
  logic     [N_SLICES-1:0]        frame_ready;
  logic     [N_SLICES-1:0]        frame_taken;
  logic     [N_SLICES-1:0][15:0]  frame_phr;
  logic     [N_SLICES-1:0][39:0]  frame_time;
  logic     [N_SLICES-1:0][15:0]  frame_energy;
  channel_t [N_SLICES-1:0]        frame_channel;
  logic     [N_SLICES-1:0]        rxa_cs;
  logic     [N_SLICES-1:0][8:0]   rxa_addr;
  logic     [N_SLICES-1:0][31:0]  rxa_wdata;
  logic     [N_SLICES-1:0]        rxb_cs;
  logic     [N_SLICES-1:0][8:0]   rxb_addr;
  logic     [N_SLICES-1:0][31:0]  rxb_rdata;

  // Allocator and CCA
  logic                cca_valid;
  logic                cca_ok;
  logic [2:0]          cca_slice;
  logic                cca_release;
  logic [N_SLICES-1:0] cca_busy;
  logic [1:0]          alloc_commit_cycles;
  logic [7:0]          alloc_rejects;
  logic                alloc_stat_clear;

  // Transmit path
  logic        frame_valid;
  logic [31:0] frame_header;
  logic [11:0] frame_length;
  logic        frame_length_error;
  logic        frame_release;
  logic        ingest_cs;
  logic        ingest_we;
  logic [8:0]  ingest_addr;
  logic [31:0] ingest_wdata;
  logic        mod_start;
  logic [2:0]  mod_rate;
  logic        mod_gfsk;
  logic        mod_fcs32;
  logic [10:0] mod_length;
  logic        mod_done;
  logic        mod_cs;
  logic [8:0]  mod_addr;
  logic        tx_busy;
  logic [3:0]  tx_status_code;
  logic [15:0] tx_count;
  logic        txbuf_cs;
  logic        txbuf_we;
  logic [8:0]  txbuf_addr;
  logic [31:0] txbuf_rdata;

  // Register ring
  logic        ring_req_valid;
  logic        ring_req_write;
  logic [15:0] ring_req_addr;
  logic [31:0] ring_req_wdata;
  logic        ring_rsp_valid;
  logic [31:0] ring_rsp_rdata;
  logic [2:0]  ring_rsp_status;
  logic        cfg_req;
  logic        cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_unmapped;

  ring_node u_ring_node (
    .clk            (clk_ring),
    .rst_n          (ring_rst_n),
    .bb_alive_n     (bb_alive_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .req_valid      (ring_req_valid),
    .req_write      (ring_req_write),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .rsp_valid      (ring_rsp_valid),
    .rsp_rdata      (ring_rsp_rdata),
    .rsp_status     (ring_rsp_status)
  );

  ring_bridge u_ring_bridge (
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .bb_alive_n     (bb_alive_ring_n),
    .req_valid      (ring_req_valid),
    .req_write      (ring_req_write),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .rsp_valid      (ring_rsp_valid),
    .rsp_rdata      (ring_rsp_rdata),
    .rsp_status     (ring_rsp_status),
    .clk_bb         (clk_bb),
    .bb_rst_n       (bb_rst_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .cfg_unmapped   (cfg_unmapped)
  );

  config_registers #(
    .N_SLICES (N_SLICES)
  ) u_config_registers (
    .clk                 (clk_bb),
    .rst_n               (bb_rst_n),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .cfg_unmapped        (cfg_unmapped),
    .config_bb           (config_bb),
    .plan_cfg            (plan_cfg),
    .init_done           (init_done),
    .tx_busy             (tx_busy),
    .sweep_busy          (sweep_busy),
    .now_us              (now_us),
    .uc_slot             (uc_slot),
    .bc_slot             (bc_slot),
    .tx_status_code      (tx_status_code),
    .tx_count            (tx_count),
    .alloc_commit_cycles (alloc_commit_cycles),
    .alloc_rejects       (alloc_rejects),
    .alloc_stat_clear    (alloc_stat_clear),
    .slice_channel       (slice_channel),
    .slice_uses          (slice_uses),
    .slice_receiving     (slice_receiving),
    .slice_drops         (slice_drops),
    .tbl_req_valid       (tbl_req_valid),
    .tbl_req_ready       (tbl_req_ready),
    .tbl_req_kind        (tbl_req_kind),
    .tbl_req_index       (tbl_req_index),
    .tbl_req_list        (tbl_req_list),
    .tbl_req_wdata       (tbl_req_wdata),
    .tbl_done            (tbl_done),
    .tbl_rdata           (tbl_rdata),
    .sweep_start         (sweep_start)
  );

  slot_timer u_slot_timer (
    .clk            (clk_bb),
    .rst_n          (bb_rst_n),
    .uc_enable      (config_bb.uc_enable),
    .bc_enable      (config_bb.bc_enable),
    .uc_dwell_ms    (config_bb.uc_dwell_ms),
    .bc_interval_ms (config_bb.bc_interval_ms),
    .bc_dwell_ms    (config_bb.bc_dwell_ms),
    .now_us         (now_us),
    .uc_slot        (uc_slot),
    .bc_slot        (bc_slot),
    .uc_req_valid   (uc_req_valid),
    .uc_req_ready   (uc_req_ready),
    .bc_req_valid   (bc_req_valid),
    .bc_req_ready   (bc_req_ready),
    .bc_release     (bc_release)
  );

  hop_engine u_hop_engine (
    .clk             (clk_bb),
    .rst_n           (bb_rst_n),
    .scan_en         (scan_en),
    .now_us          (now_us),
    .config_bb       (config_bb),
    .plan_cfg        (plan_cfg),
    .uc_slot         (uc_slot),
    .bc_slot         (bc_slot),
    .tx_req_valid    (tx_req_valid),
    .tx_req_ready    (tx_req_ready),
    .tx_req_source   (tx_req_source),
    .tx_req_neighbor (tx_req_neighbor),
    .tx_req_channel  (tx_req_channel),
    .tx_req_no_cca   (tx_req_no_cca),
    .uc_req_valid    (uc_req_valid),
    .uc_req_ready    (uc_req_ready),
    .bc_req_valid    (bc_req_valid),
    .bc_req_ready    (bc_req_ready),
    .tbl_req_valid   (tbl_req_valid),
    .tbl_req_ready   (tbl_req_ready),
    .tbl_req_kind    (tbl_req_kind),
    .tbl_req_index   (tbl_req_index),
    .tbl_req_list    (tbl_req_list),
    .tbl_req_wdata   (tbl_req_wdata),
    .tbl_done        (tbl_done),
    .tbl_rdata       (tbl_rdata),
    .sweep_start     (sweep_start),
    .sweep_busy      (sweep_busy),
    .sweep_request   (sweep_request),
    .sweep_grant     (sweep_grant),
    .sweep_valid     (sweep_valid),
    .sweep_data      (sweep_data),
    .sweep_last      (sweep_last),
    .sweep_credit    (sweep_credit),
    .init_done       (init_done),
    .nbr_cs          (nbr_cs),
    .nbr_we          (nbr_we),
    .nbr_addr        (nbr_addr),
    .nbr_wdata       (nbr_wdata),
    .nbr_rdata       (nbr_rdata),
    .mask_cs         (mask_cs),
    .mask_we         (mask_we),
    .mask_addr       (mask_addr),
    .mask_wdata      (mask_wdata),
    .mask_rdata      (mask_rdata),
    .list_cs         (list_cs),
    .list_we         (list_we),
    .list_addr       (list_addr),
    .list_wdata      (list_wdata),
    .list_rdata      (list_rdata),
    .txr_valid       (txr_valid),
    .txr_status      (txr_status),
    .txr_channel     (txr_channel),
    .res_valid       (res_valid),
    .res_use         (res_use),
    .res_channel     (res_channel),
    .synth_word      (synth_word),
    .synth_load      (synth_load)
  );

  // Neighbor table, one bank per 32 bits of the record
  sram_sp_512x32 u_nbr_bank0 (
    .clk   (clk_bb),
    .cs    (nbr_cs),
    .we    (nbr_we),
    .addr  (nbr_addr),
    .wdata (nbr_wdata[31:0]),
    .rdata (nbr_rdata[31:0])
  );

  sram_sp_512x32 u_nbr_bank1 (
    .clk   (clk_bb),
    .cs    (nbr_cs),
    .we    (nbr_we),
    .addr  (nbr_addr),
    .wdata (nbr_wdata[63:32]),
    .rdata (nbr_rdata[63:32])
  );

  sram_sp_512x32 u_nbr_bank2 (
    .clk   (clk_bb),
    .cs    (nbr_cs),
    .we    (nbr_we),
    .addr  (nbr_addr),
    .wdata (nbr_wdata[95:64]),
    .rdata (nbr_rdata[95:64])
  );

  sram_sp_512x32 u_nbr_bank3 (
    .clk   (clk_bb),
    .cs    (nbr_cs),
    .we    (nbr_we),
    .addr  (nbr_addr),
    .wdata (nbr_wdata[127:96]),
    .rdata (nbr_rdata[127:96])
  );

  sram_sp_512x32 u_nbr_bank4 (
    .clk   (clk_bb),
    .cs    (nbr_cs),
    .we    (nbr_we),
    .addr  (nbr_addr),
    .wdata (nbr_wdata[159:128]),
    .rdata (nbr_rdata[159:128])
  );

  // Channel plan memories
  sram_sp_64x64 u_plan_mask (
    .clk   (clk_bb),
    .cs    (mask_cs),
    .we    (mask_we),
    .addr  (mask_addr),
    .wdata (mask_wdata),
    .rdata (mask_rdata)
  );

  sram_sp_64x64 u_plan_list (
    .clk   (clk_bb),
    .cs    (list_cs),
    .we    (list_we),
    .addr  (list_addr),
    .wdata (list_wdata),
    .rdata (list_rdata)
  );

  slice_allocator #(
    .N_SLICES (N_SLICES)
  ) u_slice_allocator (
    .clk             (clk_bb),
    .rst_n           (bb_rst_n),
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
    .commit_cycles   (alloc_commit_cycles),
    .rejects         (alloc_rejects),
    .stat_clear      (alloc_stat_clear)
  );

  // Receive slices and their frame buffers
  for (genvar k = 0; k < N_SLICES; k++) begin : g_slice
    demod_slice #(
      .INDEX (k)
    ) u_demod_slice (
      .clk           (clk_bb),
      .rst_n         (bb_rst_n),
      .scan_en       (scan_en),
      .sample_valid  (sample_valid),
      .sample_i      (sample_i),
      .sample_q      (sample_q),
      .channel       (slice_channel[k]),
      .retune        (slice_retune[k]),
      .uses          (slice_uses[k]),
      .plan_cfg      (plan_cfg),
      .config_bb     (config_bb),
      .now_us        (now_us),
      .preamble_seen (slice_preamble[k]),
      .receiving     (slice_receiving[k]),
      .energy        (slice_energy[k]),
      .energy_valid  (slice_energy_valid[k]),
      .drops         (slice_drops[k]),
      .buf_cs        (rxa_cs[k]),
      .buf_addr      (rxa_addr[k]),
      .buf_wdata     (rxa_wdata[k]),
      .frame_ready   (frame_ready[k]),
      .frame_phr     (frame_phr[k]),
      .frame_time    (frame_time[k]),
      .frame_energy  (frame_energy[k]),
      .frame_channel (frame_channel[k]),
      .frame_taken   (frame_taken[k])
    );
  end

  sram_dp_512x32 u_rx_buf0 (
    .clk     (clk_bb),
    .a_cs    (rxa_cs[0]),
    .a_addr  (rxa_addr[0]),
    .a_wdata (rxa_wdata[0]),
    .b_cs    (rxb_cs[0]),
    .b_addr  (rxb_addr[0]),
    .b_rdata (rxb_rdata[0])
  );

  sram_dp_512x32 u_rx_buf1 (
    .clk     (clk_bb),
    .a_cs    (rxa_cs[1]),
    .a_addr  (rxa_addr[1]),
    .a_wdata (rxa_wdata[1]),
    .b_cs    (rxb_cs[1]),
    .b_addr  (rxb_addr[1]),
    .b_rdata (rxb_rdata[1])
  );

  sram_dp_512x32 u_rx_buf2 (
    .clk     (clk_bb),
    .a_cs    (rxa_cs[2]),
    .a_addr  (rxa_addr[2]),
    .a_wdata (rxa_wdata[2]),
    .b_cs    (rxb_cs[2]),
    .b_addr  (rxb_addr[2]),
    .b_rdata (rxb_rdata[2])
  );

  sram_dp_512x32 u_rx_buf3 (
    .clk     (clk_bb),
    .a_cs    (rxa_cs[3]),
    .a_addr  (rxa_addr[3]),
    .a_wdata (rxa_wdata[3]),
    .b_cs    (rxb_cs[3]),
    .b_addr  (rxb_addr[3]),
    .b_rdata (rxb_rdata[3])
  );

  cca_decision #(
    .N_SLICES (N_SLICES)
  ) u_cca_decision (
    .clk           (clk_bb),
    .rst_n         (bb_rst_n),
    .energy        (slice_energy),
    .energy_valid  (slice_energy_valid),
    .preamble_seen (slice_preamble),
    .threshold     (config_bb.cca_threshold),
    .carrier_sense (config_bb.cca_carrier_sense),
    .busy          (cca_busy)
  );

  tx_ingest u_tx_ingest (
    .clk                (clk_bb),
    .rst_n              (bb_rst_n),
    .init_done          (init_done),
    .tx_axis_tdata      (tx_axis_tdata),
    .tx_axis_tkeep      (tx_axis_tkeep),
    .tx_axis_tlast      (tx_axis_tlast),
    .tx_axis_tvalid     (tx_axis_tvalid),
    .tx_axis_tready     (tx_axis_tready),
    .buf_cs             (ingest_cs),
    .buf_we             (ingest_we),
    .buf_addr           (ingest_addr),
    .buf_wdata          (ingest_wdata),
    .frame_valid        (frame_valid),
    .frame_header       (frame_header),
    .frame_length       (frame_length),
    .frame_length_error (frame_length_error),
    .frame_release      (frame_release)
  );

  tx_control #(
    .N_SLICES (N_SLICES)
  ) u_tx_control (
    .clk                (clk_bb),
    .rst_n              (bb_rst_n),
    .now_us             (now_us),
    .config_bb          (config_bb),
    .frame_valid        (frame_valid),
    .frame_header       (frame_header),
    .frame_length       (frame_length),
    .frame_length_error (frame_length_error),
    .frame_release      (frame_release),
    .tx_req_valid       (tx_req_valid),
    .tx_req_ready       (tx_req_ready),
    .tx_req_source      (tx_req_source),
    .tx_req_neighbor    (tx_req_neighbor),
    .tx_req_channel     (tx_req_channel),
    .tx_req_no_cca      (tx_req_no_cca),
    .txr_valid          (txr_valid),
    .txr_status         (txr_status),
    .txr_channel        (txr_channel),
    .cca_valid          (cca_valid),
    .cca_ok             (cca_ok),
    .cca_slice          (cca_slice),
    .cca_busy           (cca_busy),
    .cca_release        (cca_release),
    .mod_start          (mod_start),
    .mod_rate           (mod_rate),
    .mod_gfsk           (mod_gfsk),
    .mod_fcs32          (mod_fcs32),
    .mod_length         (mod_length),
    .mod_done           (mod_done),
    .tx_busy            (tx_busy),
    .tx_status_code     (tx_status_code),
    .tx_count           (tx_count)
  );

  gfsk_modulator u_gfsk_modulator (
    .clk            (clk_bb),
    .rst_n          (bb_rst_n),
    .scan_en        (scan_en),
    .config_bb      (config_bb),
    .start          (mod_start),
    .rate           (mod_rate),
    .gfsk           (mod_gfsk),
    .fcs32          (mod_fcs32),
    .length         (mod_length),
    .done           (mod_done),
    .buf_cs         (mod_cs),
    .buf_addr       (mod_addr),
    .buf_rdata      (txbuf_rdata),
    .dac_i          (dac_i),
    .dac_q          (dac_q),
    .dac_valid      (dac_valid)
  );

  // Transmit buffer: intake writes, the modulator reads, never both at once
  assign txbuf_cs   = ingest_cs | mod_cs;
  assign txbuf_we   = ingest_we;
  assign txbuf_addr = mod_cs ? mod_addr : ingest_addr;

  sram_sp_512x32 u_tx_buf (
    .clk   (clk_bb),
    .cs    (txbuf_cs),
    .we    (txbuf_we),
    .addr  (txbuf_addr),
    .wdata (ingest_wdata),
    .rdata (txbuf_rdata)
  );

  rx_stream #(
    .N_SLICES (N_SLICES)
  ) u_rx_stream (
    .clk            (clk_bb),
    .rst_n          (bb_rst_n),
    .scan_en        (scan_en),
    .frame_ready    (frame_ready),
    .frame_phr      (frame_phr),
    .frame_time     (frame_time),
    .frame_energy   (frame_energy),
    .frame_channel  (frame_channel),
    .frame_taken    (frame_taken),
    .buf_cs         (rxb_cs),
    .buf_addr       (rxb_addr),
    .buf_rdata      (rxb_rdata),
    .sweep_request  (sweep_request),
    .sweep_grant    (sweep_grant),
    .sweep_valid    (sweep_valid),
    .sweep_data     (sweep_data),
    .sweep_last     (sweep_last),
    .sweep_credit   (sweep_credit),
    .rx_axis_tdata  (rx_axis_tdata),
    .rx_axis_tkeep  (rx_axis_tkeep),
    .rx_axis_tlast  (rx_axis_tlast),
    .rx_axis_tid    (rx_axis_tid),
    .rx_axis_tvalid (rx_axis_tvalid),
    .rx_axis_tready (rx_axis_tready)
  );

endmodule
