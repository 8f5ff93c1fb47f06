// Slot timer: time base, slot starts, requests and broadcast release
module slot_timer_tb;

  localparam int CYCLES_PER_MS = 120000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic        uc_enable = 1'b0;
  logic        bc_enable = 1'b0;
  logic [7:0]  uc_dwell_ms = 8'd2;
  logic [23:0] bc_interval_ms = 24'd3;
  logic [7:0]  bc_dwell_ms = 8'd1;
  logic [39:0] now_us;
  logic [15:0] uc_slot;
  logic [15:0] bc_slot;
  logic        uc_req_valid;
  logic        uc_req_ready = 1'b0;
  logic        bc_req_valid;
  logic        bc_req_ready = 1'b0;
  logic        bc_release;

  slot_timer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .uc_enable      (uc_enable),
    .bc_enable      (bc_enable),
    .uc_dwell_ms    (uc_dwell_ms),
    .bc_interval_ms (bc_interval_ms),
    .bc_dwell_ms    (bc_dwell_ms),
    .now_us         (now_us),
    .uc_slot        (uc_slot),
    .bc_slot        (bc_slot),
    .uc_req_valid   (uc_req_valid),
    .uc_req_ready   (uc_req_ready),
    .bc_req_valid   (bc_req_valid),
    .bc_req_ready   (bc_req_ready),
    .bc_release     (bc_release)
  );

  int errors = 0;
  longint cycle = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s", cycle, text);
    end
  endtask

  // Ready with random delays, as the hop engine's input slot gives it
  always @(posedge clk) begin
    #2;
    uc_req_ready = ($urandom_range(3) == 0);
    bc_req_ready = ($urandom_range(2) == 0);
  end

  // Observed events, sampled in the middle of each cycle
  longint last_us_change = -1;
  longint uc_enable_cycle = 0;
  longint uc_last_start = -1;
  longint bc_last_start = -1;
  int     uc_starts = 0;
  int     bc_starts = 0;
  int     uc_grants = 0;
  int     bc_grants = 0;
  int     bc_releases = 0;
  logic [39:0] last_now = '0;
  logic [15:0] last_uc_slot = '0;
  logic [15:0] last_bc_slot = '0;
  logic        uc_pending = 1'b0;
  logic        bc_pending = 1'b0;
  logic        check_time = 1'b1;

  // Check the distance from the previous start: the first period may be up to one microsecond short
  task automatic check_period(string name, int number, longint distance, longint expected);
    if (number == 1) begin
      if (distance > expected || distance <= expected - 120) begin
        fail($sformatf("%s %0d after %0d cycles", name, number, distance));
      end
    end else if (distance != expected) begin
      fail($sformatf("%s %0d after %0d cycles", name, number, distance));
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin
      // time base steps by one every 120 cycles
      if (now_us != last_now && check_time) begin
        if (now_us != last_now + 40'd1) begin
          fail($sformatf("now_us stepped from %0d to %0d", last_now, now_us));
        end
        if (last_us_change >= 0 && cycle - last_us_change != 120) begin
          fail($sformatf("now_us step after %0d cycles", cycle - last_us_change));
        end
        last_us_change = cycle;
      end

      // a unicast slot starts with a request
      if ((uc_req_valid && !uc_pending) || uc_slot != last_uc_slot) begin
        if (!uc_req_valid) begin
          fail("unicast slot changed without a request");
        end
        if (!uc_enable) begin
          fail("unicast request while disabled");
        end
        if (uc_slot == 16'd0) begin
          if (cycle - uc_enable_cycle > 2) begin
            fail("unicast slot 0 not at the enable");
          end
        end else begin
          if (uc_slot != last_uc_slot + 16'd1) begin
            fail($sformatf("uc_slot jumped from %0d to %0d", last_uc_slot, uc_slot));
          end
          check_period("unicast slot", int'(uc_slot), cycle - uc_last_start, longint'(uc_dwell_ms) * CYCLES_PER_MS);
        end
        uc_last_start = cycle;
        uc_starts++;
      end

      // a broadcast interval starts with a request
      if ((bc_req_valid && !bc_pending) || bc_slot != last_bc_slot) begin
        if (!bc_req_valid) begin
          fail("broadcast interval changed without a request");
        end
        if (!bc_enable) begin
          fail("broadcast request while disabled");
        end
        if (bc_slot != 16'd0) begin
          check_period("broadcast interval", int'(bc_slot), cycle - bc_last_start,
                       longint'(bc_interval_ms) * CYCLES_PER_MS);
        end
        bc_last_start = cycle;
        bc_starts++;
      end

      // release one dwell after the interval start
      if (bc_release) begin
        bc_releases++;
        if (bc_enable) begin
          check_period("bc_release of interval", int'(bc_slot) + 1, cycle - bc_last_start,
                       longint'(bc_dwell_ms) * CYCLES_PER_MS);
        end
      end

      if (uc_req_valid && uc_req_ready) begin
        uc_grants++;
      end
      if (bc_req_valid && bc_req_ready) begin
        bc_grants++;
      end
    end
    last_now     = now_us;
    last_uc_slot = uc_slot;
    last_bc_slot = bc_slot;
    uc_pending   = uc_req_valid & ~uc_req_ready;
    bc_pending   = bc_req_valid & ~bc_req_ready;
  end

  task automatic wait_ms(int ms);
    repeat (ms * CYCLES_PER_MS) @(posedge clk);
  endtask

  initial begin
    // Reset and time base
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("time base");
    repeat (1000) @(posedge clk);
    #2;
    if (now_us != 40'd8) begin
      fail($sformatf("now_us is %0d after 1000 cycles", now_us));
    end
    if (uc_req_valid || bc_req_valid || bc_release) begin
      fail("request while both schedules are off");
    end

    // Unicast schedule, 2 ms slots
    $display("unicast slots of %0d ms", uc_dwell_ms);
    @(negedge clk);
    uc_enable = 1'b1;
    uc_enable_cycle = cycle;
    wait_ms(9);
    $display("  %0d slot starts, %0d requests taken, uc_slot %0d", uc_starts, uc_grants, uc_slot);
    if (uc_starts != 5 || uc_slot != 16'd4) begin
      fail("expected 5 unicast slot starts");
    end

    // Broadcast schedule, 3 ms interval and 1 ms dwell
    $display("broadcast interval %0d ms, dwell %0d ms", bc_interval_ms, bc_dwell_ms);
    @(negedge clk);
    bc_enable = 1'b1;
    wait_ms(10);
    repeat (CYCLES_PER_MS / 2) @(posedge clk);
    $display("  %0d interval starts, %0d requests taken, %0d releases, bc_slot %0d",
             bc_starts, bc_grants, bc_releases, bc_slot);
    if (bc_starts != 4 || bc_releases != 4 || bc_slot != 16'd3) begin
      fail("expected 4 broadcast intervals and 4 releases");
    end

    // Switch broadcast off inside a dwell, then unicast off
    $display("broadcast off inside a dwell");
    wait (bc_req_valid);
    repeat (1000) @(posedge clk);
    @(negedge clk);
    bc_enable = 1'b0;
    repeat (3) @(posedge clk);
    #2;
    if (bc_releases != 5) begin
      fail("no release when broadcast was switched off inside a dwell");
    end
    @(negedge clk);
    uc_enable = 1'b0;
    wait_ms(4);
    if (uc_grants != uc_starts || bc_grants != bc_starts) begin
      fail($sformatf("requests taken %0d/%0d, slot starts %0d/%0d", uc_grants, bc_grants, uc_starts, bc_starts));
    end
    if (bc_releases != 5) begin
      fail("release while broadcast is off");
    end

    // Restart unicast: slot 0 again
    $display("unicast restart");
    @(negedge clk);
    uc_enable = 1'b1;
    uc_enable_cycle = cycle;
    repeat (3) @(posedge clk);
    #2;
    if (uc_slot != 16'd0) begin
      fail("uc_slot not 0 after the restart");
    end
    @(negedge clk);
    uc_enable = 1'b0;

    // Carry into the upper half of the time base
    $display("time base carry");
    wait (now_us[0] == 1'b1);
    check_time = 1'b0;
    @(negedge clk);
    dut.time_low = 20'hFFFF0;
    repeat (20 * 120) @(posedge clk);
    #2;
    if (now_us[39:20] != 20'd1 || now_us[19:0] > 20'd4) begin
      fail($sformatf("now_us is %h after the low half wrapped", now_us));
    end

    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
