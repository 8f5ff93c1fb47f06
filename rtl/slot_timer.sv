// Time base and own listen schedules
module slot_timer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        uc_enable,
  input  logic        bc_enable,
  input  logic [7:0]  uc_dwell_ms,
  input  logic [23:0] bc_interval_ms,
  input  logic [7:0]  bc_dwell_ms,

  output logic [39:0] now_us,
  output logic [15:0] uc_slot,
  output logic [15:0] bc_slot,

  output logic        uc_req_valid,
  input  logic        uc_req_ready,
  output logic        bc_req_valid,
  input  logic        bc_req_ready,
  output logic        bc_release
);

  localparam int CYCLES_PER_US = 120;
  localparam int US_PER_MS     = 1000;

  // Microsecond prescaler
  logic [6:0] prescale;
  logic       us_tick;

  assign us_tick = prescale == 7'(CYCLES_PER_US - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= '0;
    end else if (us_tick) begin
      prescale <= '0;
    end else begin
      prescale <= prescale + 7'd1;
    end
  end

  // Time base in two halves; the carry flag settles long before the next tick
  logic [19:0] time_low;
  logic [19:0] time_high;
  logic        low_full;

  assign now_us = {time_high, time_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_low  <= '0;
      time_high <= '0;
      low_full  <= 1'b0;
    end else begin
      low_full <= time_low == '1;
      if (us_tick) begin
        time_low <= time_low + 20'd1;
        if (low_full) begin
          time_high <= time_high + 20'd1;
        end
      end
    end
  end

  // Enable edges
  logic uc_enable_q;
  logic bc_enable_q;
  logic uc_start;
  logic bc_start;
  logic bc_stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uc_enable_q <= 1'b0;
      bc_enable_q <= 1'b0;
    end else begin
      uc_enable_q <= uc_enable;
      bc_enable_q <= bc_enable;
    end
  end

  assign uc_start = uc_enable & ~uc_enable_q;
  assign bc_start = bc_enable & ~bc_enable_q;
  assign bc_stop  = ~bc_enable & bc_enable_q;

  // Unicast slots
  // The millisecond counters move once in 120000 cycles, so their end flags are registered a cycle ahead to
  // keep the compare out of the slot counter's path.
  logic [9:0] uc_us;
  logic [7:0] uc_ms;
  logic       uc_ms_tick;
  logic [8:0] uc_ms_next;
  logic       uc_last_ms;
  logic       uc_slot_end;

  assign uc_ms_tick  = us_tick & (uc_us == 10'(US_PER_MS - 1));
  assign uc_ms_next  = {1'b0, uc_ms} + 9'd1;
  assign uc_slot_end = uc_ms_tick & uc_last_ms;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uc_last_ms <= 1'b0;
    end else begin
      uc_last_ms <= uc_ms_next >= {1'b0, uc_dwell_ms};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uc_us        <= '0;
      uc_ms        <= '0;
      uc_slot      <= '0;
      uc_req_valid <= 1'b0;
    end else if (uc_start) begin
      uc_us        <= '0;
      uc_ms        <= '0;
      uc_slot      <= '0;
      uc_req_valid <= 1'b1;
    end else if (!uc_enable) begin
      uc_req_valid <= 1'b0;
    end else begin
      if (us_tick) begin
        uc_us <= uc_ms_tick ? '0 : uc_us + 10'd1;
      end
      if (uc_slot_end) begin
        uc_ms <= '0;
      end else if (uc_ms_tick) begin
        uc_ms <= uc_ms_next[7:0];
      end
      if (uc_slot_end) begin
        uc_slot <= uc_slot + 16'd1;
      end
      if (uc_slot_end) begin
        uc_req_valid <= 1'b1;
      end else if (uc_req_ready) begin
        uc_req_valid <= 1'b0;
      end
    end
  end

  // Broadcast intervals and dwell
  // A dwell that is not over when the next interval starts, or when the schedule is switched off, is released
  // then, so that no slice keeps a broadcast flag for good.
  logic [9:0]  bc_us;
  logic [23:0] bc_ms;
  logic        bc_ms_tick;
  logic [24:0] bc_ms_next;
  logic        bc_last_ms;
  logic        bc_dwell_ms_last;
  logic        bc_interval_end;
  logic        bc_dwell_end;
  logic        bc_dwelling;

  assign bc_ms_tick      = us_tick & (bc_us == 10'(US_PER_MS - 1));
  assign bc_ms_next      = {1'b0, bc_ms} + 25'd1;
  assign bc_interval_end = bc_ms_tick & bc_last_ms;
  assign bc_dwell_end    = bc_ms_tick & bc_dwell_ms_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_last_ms       <= 1'b0;
      bc_dwell_ms_last <= 1'b0;
    end else begin
      bc_last_ms       <= bc_ms_next >= {1'b0, bc_interval_ms};
      bc_dwell_ms_last <= bc_ms_next == {17'd0, bc_dwell_ms};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_us        <= '0;
      bc_ms        <= '0;
      bc_slot      <= '0;
      bc_req_valid <= 1'b0;
      bc_dwelling  <= 1'b0;
      bc_release   <= 1'b0;
    end else if (bc_start) begin
      bc_us        <= '0;
      bc_ms        <= '0;
      bc_slot      <= '0;
      bc_req_valid <= 1'b1;
      bc_dwelling  <= 1'b1;
      bc_release   <= 1'b0;
    end else if (!bc_enable) begin
      bc_req_valid <= 1'b0;
      bc_dwelling  <= 1'b0;
      bc_release   <= bc_stop & bc_dwelling;
    end else begin
      bc_release <= (bc_dwell_end | bc_interval_end) & bc_dwelling;
      if (us_tick) begin
        bc_us <= bc_ms_tick ? '0 : bc_us + 10'd1;
      end
      if (bc_interval_end) begin
        bc_ms <= '0;
      end else if (bc_ms_tick) begin
        bc_ms <= bc_ms_next[23:0];
      end
      if (bc_interval_end) begin
        bc_slot <= bc_slot + 16'd1;
      end
      if (bc_interval_end) begin
        bc_dwelling <= 1'b1;
      end else if (bc_dwell_end) begin
        bc_dwelling <= 1'b0;
      end
      if (bc_interval_end) begin
        bc_req_valid <= 1'b1;
      end else if (bc_req_ready) begin
        bc_req_valid <= 1'b0;
      end
    end
  end

endmodule
