--- a/design.json
+++ b/design.json
@@ -85,7 +85,8 @@
    "+test=reset_ring",
    "+test=reset_both",
    "+test=alloc",
-   "+test=testmode"
+   "+test=testmode",
+   "+test=hold"
   ]
  },
  "spec": "doc/interface.rst",
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -32,6 +32,7 @@
   input  channel_t [N_SLICES-1:0]        slice_channel,
   input  logic [N_SLICES-1:0][2:0]       slice_uses,
   input  logic [N_SLICES-1:0]            slice_receiving,
+  input  logic [N_SLICES-1:0]            slice_held,
   input  logic [N_SLICES-1:0][7:0]       slice_drops,
 
   output logic                           tbl_req_valid,
@@ -128,6 +129,18 @@
   logic [31:0]             plan_data_lo;
   logic [31:0]             plan_data_hi;
 
+  // Hold flag of the slice that a SLICE_STATE read selects
+  logic selected_held;
+
+  always_comb begin
+    selected_held = 1'b0;
+    for (int k = 0; k < N_SLICES; k++) begin
+      if (32'(slice_index) == k) begin
+        selected_held = slice_held[k];
+      end
+    end
+  end
+
   // Read multiplexer
   logic [31:0] read_data;
   logic        mapped;
@@ -141,6 +154,7 @@
           read_data[9:0]   = slice_channel[k];
           read_data[12:10] = slice_uses[k];
           read_data[13]    = slice_receiving[k];
+          read_data[14]    = selected_held;
           read_data[23:16] = slice_drops[k];
         end
       end
--- a/rtl/slice_allocator.sv
+++ b/rtl/slice_allocator.sv
@@ -18,6 +18,7 @@
   output channel_t [N_SLICES-1:0]   slice_channel,
   output logic [N_SLICES-1:0]       slice_retune,
   output logic [N_SLICES-1:0][2:0]  slice_uses,
+  output logic [N_SLICES-1:0]       slice_held,
 
   output logic                      cca_valid,
   output logic                      cca_ok,
@@ -37,6 +38,15 @@
   assign use_bc  = res_use == 2'(USE_BC);
   assign use_cca = res_use == 2'(USE_CCA);
 
+  // Protect a slice in its SFD search from broadcast results
+  // The report in the first cycle after a retune still comes from the old channel, so it protects nothing.
+  logic [N_SLICES-1:0] held;
+  logic [N_SLICES-1:0] fresh;
+  logic [N_SLICES-1:0] protect;
+
+  assign fresh   = slice_preamble & ~slice_retune;
+  assign protect = held | fresh;
+
   // Slice classes from the registered state alone
   logic [N_SLICES-1:0] busy;
   logic [N_SLICES-1:0] free;
@@ -49,7 +59,7 @@
       busy[k]          = slice_receiving[k] | (slice_uses[k] != 3'b000);
       free[k]          = ~busy[k];
       free_after_uc[k] = ~slice_receiving[k] & ~slice_uses[k][USE_BC] & ~slice_uses[k][USE_CCA];
-      victim_bc[k]     = free_after_uc[k];
+      victim_bc[k]     = free_after_uc[k] & ~protect[k];
       victim_cca[k]    = ~slice_receiving[k] & ~slice_uses[k][USE_CCA];
     end
   end
@@ -57,7 +67,6 @@
   // Pick the lowest free slice and the best victim per use
   logic [N_SLICES-1:0] free_pick;
   logic [N_SLICES-1:0] free_after_uc_pick;
-  logic [N_SLICES-1:0] victim_bc_pick;
   logic [N_SLICES-1:0] victim_cca_pick;
 
   slice_allocator_lowest #(
@@ -76,14 +85,6 @@
 
   slice_allocator_victim #(
     .WIDTH (N_SLICES)
-  ) u_victim_bc (
-    .candidate (victim_bc),
-    .preamble  (slice_preamble),
-    .grant     (victim_bc_pick)
-  );
-
-  slice_allocator_victim #(
-    .WIDTH (N_SLICES)
   ) u_victim_cca (
     .candidate (victim_cca),
     .preamble  (slice_preamble),
@@ -91,7 +92,13 @@
   );
 
   // Select the fallback slice by use
+  // A broadcast result reaches its victims only with no slice free. Every candidate then holds the unicast flag
+  // alone, which one slice at most does, so victim_bc is one-hot or empty and needs no pick. When it is empty
+  // the grant is empty and the result is rejected.
   logic [N_SLICES-1:0] fallback;
+  logic                to_victim_bc;
+
+  assign to_victim_bc = use_bc & (free == '0);
 
   always_comb begin
     if (use_uc) begin
@@ -100,8 +107,8 @@
       fallback = free_pick;
     end else if (use_cca) begin
       fallback = victim_cca_pick;
-    end else if (use_bc) begin
-      fallback = victim_bc_pick;
+    end else if (to_victim_bc) begin
+      fallback = victim_bc;
     end else begin
       fallback = '0;
     end
@@ -112,6 +119,7 @@
   // that slice without a retune.
   logic [N_SLICES-1:0] match;
   logic                any_match;
+  logic                open_result;
   logic [N_SLICES-1:0] take;
   logic [N_SLICES-1:0] grant;
 
@@ -122,8 +130,9 @@
   end
 
   assign any_match = match != '0;
-  assign take      = (any_match || !res_valid) ? '0 : fallback;
-  assign grant     = res_valid ? (match | take) : '0;
+  assign open_result = res_valid & ~any_match;
+  assign take        = open_result ? fallback : '0;
+  assign grant       = res_valid ? (match | take) : '0;
 
   // Flags cleared this cycle
   logic [2:0] clear_mask;
@@ -136,6 +145,21 @@
 
   assign use_flag = 3'b001 << res_use;
 
+  // Use flags after the commit
+  logic [N_SLICES-1:0][2:0] uses_next;
+
+  always_comb begin
+    for (int k = 0; k < N_SLICES; k++) begin
+      if (take[k]) begin
+        uses_next[k] = use_flag;
+      end else if (match[k] && res_valid) begin
+        uses_next[k] = (slice_uses[k] & ~clear_mask) | use_flag;
+      end else begin
+        uses_next[k] = slice_uses[k] & ~clear_mask;
+      end
+    end
+  end
+
   // Commit the result
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -146,17 +170,26 @@
       for (int k = 0; k < N_SLICES; k++) begin
         if (take[k]) begin
           slice_channel[k] <= res_channel;
-          slice_uses[k]    <= use_flag;
-        end else if (match[k] && res_valid) begin
-          slice_uses[k] <= (slice_uses[k] & ~clear_mask) | use_flag;
-        end else begin
-          slice_uses[k] <= slice_uses[k] & ~clear_mask;
         end
       end
+      slice_uses   <= uses_next;
       slice_retune <= take;
     end
   end
 
+  // Hold a reporting slice that keeps its channel and a use flag
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      held <= '0;
+    end else begin
+      for (int k = 0; k < N_SLICES; k++) begin
+        held[k] <= fresh[k] & ~take[k] & (uses_next[k] != 3'b000);
+      end
+    end
+  end
+
+  assign slice_held = held;
+
   // Report the CCA slice
   logic [2:0] grant_index;
 
--- a/rtl/wisun_bb.sv
+++ b/rtl/wisun_bb.sv
@@ -180,6 +180,7 @@
   logic     [N_SLICES-1:0][2:0]   slice_uses;
   logic     [N_SLICES-1:0]        slice_receiving;
   logic     [N_SLICES-1:0]        slice_preamble;
+  logic     [N_SLICES-1:0]        slice_held;
   logic     [N_SLICES-1:0][15:0]  slice_energy;
   logic     [N_SLICES-1:0]        slice_energy_valid;
   logic     [N_SLICES-1:0][7:0]   slice_drops;
@@ -315,6 +316,7 @@
     .slice_channel       (slice_channel),
     .slice_uses          (slice_uses),
     .slice_receiving     (slice_receiving),
+    .slice_held          (slice_held),
     .slice_drops         (slice_drops),
     .tbl_req_valid       (tbl_req_valid),
     .tbl_req_ready       (tbl_req_ready),
@@ -486,6 +488,7 @@
     .slice_channel   (slice_channel),
     .slice_retune    (slice_retune),
     .slice_uses      (slice_uses),
+    .slice_held      (slice_held),
     .cca_valid       (cca_valid),
     .cca_ok          (cca_ok),
     .cca_slice       (cca_slice),
--- a/tb/wisun_bb_tb.sv
+++ b/tb/wisun_bb_tb.sv
@@ -3185,6 +3185,334 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Run: hold
+
+  localparam int       HOLD_PREAMBLE_BITS = 16;
+  localparam int       HOLD_SFD_TIMEOUT   = 24;
+  localparam int       HOLD_OPENING_BITS  = 8;
+  // Bits from the air to the slice's decision, which the interface leaves open
+  localparam int       HOLD_SLACK_BITS    = 4;
+  localparam bit [9:0] HOLD_LISTEN        = {2'd3, 8'd4};
+  localparam bit [9:0] HOLD_BROADCAST     = {2'd1, 8'd8};
+  localparam bit [9:0] HOLD_MOVED         = {2'd2, 8'd8};
+  localparam bit [9:0] HOLD_QUIET         = {2'd0, 8'd8};
+
+  bit schedule_unicast;
+  bit schedule_broadcast;
+  int commit_worst;
+
+  // A signal of the given bits at the receive rate, which carries no frame
+  function automatic rf_frame rf_bits(bit [1:0] plan, bit [7:0] number, bit bits[$], real amp = 400.0);
+    rf_frame f;
+    f = new;
+    f.plan = plan;
+    f.number = number;
+    f.freq_hz = nco_hz(plans[plan], number);
+    f.dev_hz = real'(rate_kbps(rx_rate)) * 250.0;
+    f.step_one = phase_step(f.freq_hz + f.dev_hz);
+    f.step_zero = phase_step(f.freq_hz - f.dev_hz);
+    f.amp = amp;
+    f.spb = samples_per_bit(rx_rate);
+    f.bit_span = longint'(f.spb) * 1_000_000;
+    f.bits = bits;
+    f.sfd_end_bit = -1;
+    f.want = 0;
+    f.start_cycle = bb_cycle;
+    rf_active.push_back(f);
+    return f;
+  endfunction
+
+  // Put 00110011 ahead of a signal that has not started. The slice decides bits on silence too, and
+  // these may continue the alternation, so a known break fixes the bit that completes the preamble.
+  function automatic void open_signal(rf_frame f);
+    for (int i = HOLD_OPENING_BITS - 1; i >= 0; i--) f.bits.push_front(i[1]);
+    if (f.sfd_end_bit >= 0) f.sfd_end_bit += HOLD_OPENING_BITS;
+  endfunction
+
+  // An even number of alternating bits, then a tail of 001 that breaks the alternation with its first
+  // bit and can hold neither the SFD nor a new preamble
+  function automatic rf_frame rf_preamble(bit [1:0] plan, bit [7:0] number, int preamble, int tail,
+                                          real amp = 400.0);
+    bit      bits[$];
+    rf_frame f;
+    for (int i = 0; i < preamble; i++) bits.push_back(~i[0]);
+    for (int i = 0; i < tail; i++) bits.push_back(i % 3 == 2);
+    f = rf_bits(plan, number, bits, amp);
+    open_signal(f);
+    return f;
+  endfunction
+
+  task automatic set_schedules(bit unicast, bit broadcast);
+    schedule_unicast = unicast;
+    schedule_broadcast = broadcast;
+    reg_write(A_SCHED_CTRL, {30'd0, broadcast, unicast});
+  endtask
+
+  // Restart a schedule, which asks for a listen at once. Switching the broadcast schedule off
+  // releases its flags first.
+  task automatic broadcast_request();
+    set_schedules(schedule_unicast, 0);
+    set_schedules(schedule_unicast, 1);
+  endtask
+
+  task automatic unicast_request();
+    set_schedules(0, schedule_broadcast);
+    set_schedules(1, schedule_broadcast);
+  endtask
+
+  // Read ALLOC_STAT, which clears the reject count
+  task automatic expect_rejects(int count, string what);
+    bit [31:0] d;
+    reg_read(A_ALLOC_STAT, d);
+    if (d[1:0] > commit_worst) commit_worst = d[1:0];
+    if (d[15:8] != 8'(count))
+      fail($sformatf("%s: ALLOC_STAT.rejects %0d, expected %0d", what, d[15:8], count));
+  endtask
+
+  task automatic expect_state(int k, bit [9:0] channel, bit [2:0] uses, bit receiving, bit held, string what,
+                              bit any_channel = 0);
+    bit [31:0] d;
+    read_slice(k, d);
+    if ((d[9:0] != channel && !any_channel) || d[12:10] != uses || d[13] != receiving || d[14] != held)
+      fail($sformatf({"%s: SLICE_STATE %0d is channel %s uses %03b receiving %0d held %0d, ",
+                      "expected %s uses %03b receiving %0d held %0d"},
+                     what, k, chan_str(d[9:8], d[7:0]), d[12:10], d[13], d[14],
+                     any_channel ? "any" : chan_str(channel[9:8], channel[7:0]), uses, receiving, held));
+  endtask
+
+  task automatic read_slices(output bit [31:0] state[4]);
+    for (int k = 0; k < 4; k++) read_slice(k, state[k]);
+  endtask
+
+  task automatic expect_slices(bit [31:0] state[4], string what);
+    bit [31:0] d;
+    for (int k = 0; k < 4; k++) begin
+      read_slice(k, d);
+      if (d[14:0] != state[k][14:0])
+        fail($sformatf("%s: SLICE_STATE %0d went from 0x%04h to 0x%04h", what, k, state[k][14:0], d[14:0]));
+    end
+  endtask
+
+  // Poll the hold of slice k until it reads value. Bits of f count the time: a read that reaches the
+  // value with fewer than early bits on the air is too soon, and the value must come by bit late.
+  task automatic wait_held(int k, bit value, rf_frame f, int early, int late, string what);
+    bit [31:0] d;
+    int        first_bit;
+    int        last_bit;
+    do begin
+      first_bit = f.pos;
+      read_slice(k, d);
+      last_bit = f.pos;
+    end while (d[14] != value && first_bit <= late);
+    if (d[14] != value)
+      fail($sformatf("%s: SLICE_STATE %0d held stays %0d past bit %0d", what, k, !value, late));
+    else if (last_bit < early)
+      fail($sformatf("%s: SLICE_STATE %0d held %0d at bit %0d, not before bit %0d", what, k, value, last_bit,
+                     early));
+    else
+      note($sformatf("%s: held %0d on slice %0d at bit %0d", what, value, k, last_bit));
+  endtask
+
+  // Tune the lowest free slice by a CCA to a frame that is starting, and keep the CCA open past the
+  // SFD, so that the frame in progress holds the slice once the flag is cleared
+  task automatic occupy_slice(bit [7:0] number, int bytes, output rf_frame f);
+    byte unsigned psdu[$];
+    int           code;
+    random_psdu(psdu, bytes);
+    f = rf_send(0, number, rx_rate, 40, psdu, 1);
+    random_psdu(psdu, 1);
+    transmit(tx_explicit(0, number, 0), psdu, TX_BUSY, code);
+  endtask
+
+  task automatic run_hold();
+    rf_frame      f;
+    rf_frame      busy[3];
+    bit [7:0]     busy_numbers[3] = '{8'd0, 8'd2, 8'd6};
+    bit [31:0]    state[4];
+    byte unsigned psdu[$];
+    bit [31:0]    d;
+    int           mark;
+    int           report_bit;
+    int           timeout_bit;
+
+    // The listening slice at 0 MHz, frames at -12, -6 and +6 MHz and quiet channels at +12 MHz,
+    // 6 MHz apart, so that no signal reaches another slice
+    bring_up();
+    commit_worst = 0;
+    report_bit = HOLD_OPENING_BITS + HOLD_PREAMBLE_BITS;
+    timeout_bit = HOLD_OPENING_BITS + 64 + HOLD_SFD_TIMEOUT;
+    listen_on(4);
+    reg_write(A_UC_SCHED, {22'd0, 2'd3, 8'd255});
+    single_channel_plan(1, 8'd8, 501);
+    single_channel_plan(2, 8'd8, 502);
+    bc_plan = 1;
+    reg_write(A_BC_DWELL, {own_bsi, 6'd0, 2'd1, 8'd255});
+    reg_write(A_RX_MODE, {16'(HOLD_SFD_TIMEOUT), 8'(HOLD_PREAMBLE_BITS), 5'd0, 3'(rx_rate)});
+    schedule_unicast = 1;
+    schedule_broadcast = 0;
+    calibrate_cca(3, 8'd4);
+    expect_rejects(0, "set-up");
+
+    // Broadcast beside a free slice
+    expect_state(0, HOLD_LISTEN, 3'b001, 0, 0, "listening slice before the preamble");
+    f = rf_preamble(3, 8'd4, 64, 48);
+    wait_held(0, 1, f, report_bit - 1, report_bit + HOLD_SLACK_BITS, "preamble");
+    broadcast_request();
+    expect_state(0, HOLD_LISTEN, 3'b001, 0, 1, "held slice beside a free one");
+    expect_state(1, HOLD_BROADCAST, 3'b010, 0, 0, "broadcast listen on the free slice");
+    expect_rejects(0, "broadcast beside a free slice");
+    set_schedules(1, 0);
+    expect_state(1, HOLD_BROADCAST, 3'b000, 0, 0, "broadcast released", 1);
+    wait_held(0, 0, f, timeout_bit - 1, timeout_bit + HOLD_SLACK_BITS, "SFD timeout");
+    expect_state(0, HOLD_LISTEN, 3'b001, 0, 0, "listening slice after the SFD timeout");
+    rf_wait(f);
+
+    // Fill slices 1 to 3 with frames
+    cca_window_us = 250;
+    reg_write(A_CCA_WINDOW, 32'(cca_window_us));
+    occupy_slice(busy_numbers[0], 64, busy[0]);
+    occupy_slice(busy_numbers[1], 56, busy[1]);
+    occupy_slice(busy_numbers[2], 48, busy[2]);
+    cca_window_us = 20;
+    reg_write(A_CCA_WINDOW, 32'(cca_window_us));
+    for (int k = 1; k < 4; k++)
+      expect_state(k, {2'd0, busy_numbers[k - 1]}, 3'b000, 1, 0, "slice held by a frame");
+    note("slices 1 to 3 receiving");
+
+    // Reject during a preamble with SFD
+    random_psdu(psdu, 4);
+    f = rf_send(3, 8'd4, rx_rate, 64, psdu, 1);
+    open_signal(f);
+    wait_held(0, 1, f, report_bit - 1, report_bit + HOLD_SLACK_BITS, "preamble of a frame");
+    read_slices(state);
+    broadcast_request();
+    expect_slices(state, "broadcast while the only candidate is held");
+    expect_rejects(1, "broadcast while the only candidate is held");
+    wait_held(0, 0, f, f.sfd_end_bit, f.sfd_end_bit + HOLD_SLACK_BITS, "SFD found");
+    expect_state(0, HOLD_LISTEN, 3'b001, 1, 0, "listening slice receiving");
+    read_slices(state);
+    broadcast_request();
+    expect_slices(state, "broadcast while every slice receives");
+    expect_rejects(1, "broadcast while every slice receives");
+    wait_frame(f);
+    if (f.received != 0 && f.slice != 0) fail($sformatf("held frame reported by slice %0d", f.slice));
+
+    // Reject until the SFD timeout, then take the slice
+    f = rf_preamble(3, 8'd4, 64, 48);
+    wait_held(0, 1, f, report_bit - 1, report_bit + HOLD_SLACK_BITS, "preamble");
+    read_slices(state);
+    broadcast_request();
+    expect_slices(state, "broadcast during the preamble");
+    expect_rejects(1, "broadcast during the preamble");
+    while (f.pos < HOLD_OPENING_BITS + 64 + 4) @(posedge clk_bb);
+    broadcast_request();
+    expect_slices(state, "broadcast in the SFD search");
+    expect_rejects(1, "broadcast in the SFD search");
+    wait_held(0, 0, f, timeout_bit - 1, timeout_bit + HOLD_SLACK_BITS, "SFD timeout");
+    broadcast_request();
+    expect_state(0, HOLD_BROADCAST, 3'b010, 0, 0, "slice taken by the broadcast after the timeout");
+    for (int k = 1; k < 4; k++)
+      expect_state(k, {2'd0, busy_numbers[k - 1]}, 3'b000, 1, 0, "frame beside the broadcast");
+    expect_rejects(0, "broadcast after the timeout");
+    rf_wait(f);
+
+    // Preempt the held slice by a CCA
+    set_schedules(1, 0);
+    unicast_request();
+    expect_state(0, HOLD_LISTEN, 3'b001, 0, 0, "unicast listen back on slice 0");
+    f = rf_preamble(3, 8'd4, 64, 48);
+    wait_held(0, 1, f, report_bit - 1, report_bit + HOLD_SLACK_BITS, "preamble");
+    fork
+      cca_async(tx_explicit(HOLD_QUIET[9:8], HOLD_QUIET[7:0], 0), TX_SENT);
+      begin
+        wait_us(5);
+        expect_state(0, HOLD_QUIET, 3'b100, 0, 0, "held slice preempted by a CCA");
+        for (int k = 1; k < 4; k++)
+          expect_state(k, {2'd0, busy_numbers[k - 1]}, 3'b000, 1, 0, "frame beside the CCA");
+      end
+    join
+    for (int k = 0; k < 3; k++) wait_frame(busy[k], 200);
+    rf_wait(f);
+
+    // Hold through a long preamble
+    unicast_request();
+    expect_state(0, HOLD_LISTEN, 3'b001, 0, 0, "unicast listen on slice 0 again");
+    f = rf_preamble(3, 8'd4, 360, 48);
+    wait_held(0, 1, f, report_bit - 1, report_bit + HOLD_SLACK_BITS, "long preamble");
+
+    // Reuse the held slice for a broadcast
+    reg_write(A_BC_DWELL, {own_bsi, 6'd0, 2'd3, 8'd255});
+    broadcast_request();
+    expect_state(0, HOLD_LISTEN, 3'b011, 0, 1, "broadcast on the held channel");
+    for (int k = 1; k < 4; k++) expect_state(k, 10'd0, 3'b000, 0, 0, "slice beside the held one", 1);
+
+    // Clear the last flag without a retune
+    uc_plan = 2;
+    reg_write(A_UC_SCHED, {22'd0, 2'd2, 8'd255});
+    unicast_request();
+    expect_state(0, HOLD_LISTEN, 3'b010, 0, 1, "held slice left with its broadcast flag");
+    expect_state(1, HOLD_MOVED, 3'b001, 0, 0, "unicast listen moved to a free slice");
+    set_schedules(1, 0);
+    for (int i = 0; i < 2; i++) expect_state(0, HOLD_LISTEN, 3'b000, 0, 0, "slice without flags in a preamble");
+
+    // Take the slice again by a unicast result
+    uc_plan = 3;
+    reg_write(A_UC_SCHED, {22'd0, 2'd3, 8'd255});
+    unicast_request();
+    expect_state(1, HOLD_MOVED, 3'b000, 0, 0, "slice left by the unicast listen");
+    wait_held(0, 1, f, 0, f.pos + HOLD_PREAMBLE_BITS + HOLD_SLACK_BITS, "preamble on the slice taken again");
+    expect_state(0, HOLD_LISTEN, 3'b001, 0, 1, "unicast listen on the held slice");
+    unicast_request();
+    expect_state(0, HOLD_LISTEN, 3'b001, 0, 1, "unicast result on the held channel");
+
+    // Reuse the held slice for a CCA
+    fork
+      cca_async(tx_explicit(HOLD_LISTEN[9:8], HOLD_LISTEN[7:0], 0), TX_BUSY);
+      begin
+        wait_us(5);
+        expect_state(0, HOLD_LISTEN, 3'b101, 0, 1, "CCA on the held channel");
+        for (int k = 1; k < 4; k++) expect_state(k, 10'd0, 3'b000, 0, 0, "slice beside the CCA", 1);
+      end
+    join
+    expect_state(0, HOLD_LISTEN, 3'b001, 0, 1, "held slice after its CCA result");
+
+    // Keep the hold through a ring reset
+    pulse_reset(0, 1);
+    wait_ring(3);
+    expect_state(0, HOLD_LISTEN, 3'b001, 0, 1, "held slice after a ring reset");
+
+    // Move the unicast listen away
+    uc_plan = 2;
+    reg_write(A_UC_SCHED, {22'd0, 2'd2, 8'd255});
+    unicast_request();
+    for (int i = 0; i < 3; i++) expect_state(0, HOLD_MOVED, 3'b001, 0, 0, "unicast moved off the held channel");
+
+    // Retune into the preamble
+    uc_plan = 3;
+    reg_write(A_UC_SCHED, {22'd0, 2'd3, 8'd255});
+    mark = f.pos;
+    unicast_request();
+    expect_state(0, HOLD_LISTEN, 3'b001, 0, 0, "slice retuned into a preamble");
+    wait_held(0, 1, f, mark + HOLD_PREAMBLE_BITS - 1, f.pos + HOLD_PREAMBLE_BITS + HOLD_SLACK_BITS,
+              "preamble after the retune");
+    reg_read(A_ALLOC_STAT, d);
+    if (d[1:0] > commit_worst) commit_worst = d[1:0];
+
+    // Reset the baseband in the hold
+    pulse_reset(1, 0);
+    check_after_bb_reset(0);
+    for (int k = 0; k < 4; k++)
+      reg_expect(A_SLICE_STATE + 16'(k), 32'hFFFF_FFFF, 32'd0, "SLICE_STATE after a baseband reset in a hold");
+
+    check_frames_received();
+    $display("FIGURE tx_latency_cycles %0d", tx_latency_worst);
+    $display("FIGURE hop_sweep_cycles %0d", sweep_span_cycles);
+    $display("FIGURE alloc_commit_cycles %0d", commit_worst);
+    if (commit_worst > 1) fail($sformatf("ALLOC_STAT.commit_cycles %0d, bound 1", commit_worst));
+    if (tx_latency_count == 0) fail("no transmit latency measured");
+  endtask
+
+  // ------------------------------------------------------------------
   // Main
 
   initial begin
@@ -3271,6 +3599,7 @@
       "reset_both": run_reset(1, 1);
       "alloc":      run_alloc();
       "testmode":   run_testmode();
+      "hold":       run_hold();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tests/unit/ring_tb.sv
+++ b/tests/unit/ring_tb.sv
@@ -93,6 +93,7 @@
   channel_t [N_SLICES-1:0]  slice_channel = '0;
   logic [N_SLICES-1:0][2:0] slice_uses = '0;
   logic [N_SLICES-1:0]      slice_receiving = '0;
+  logic [N_SLICES-1:0]      slice_held = '0;
   logic [N_SLICES-1:0][7:0] slice_drops = '0;
 
   logic         tbl_req_valid;
@@ -173,6 +174,7 @@
     .slice_channel       (slice_channel),
     .slice_uses          (slice_uses),
     .slice_receiving     (slice_receiving),
+    .slice_held          (slice_held),
     .slice_drops         (slice_drops),
     .tbl_req_valid       (tbl_req_valid),
     .tbl_req_ready       (tbl_req_ready),
@@ -875,10 +877,12 @@
       slice_channel[k] = channel_t'(10'h155 + 10'(k * 37));
       slice_uses[k] = 3'(k + 3);
       slice_receiving[k] = k[0];
+      slice_held[k] = k[1];
       slice_drops[k] = 8'(8'hF0 + k);
     end
     for (int k = 0; k < N_SLICES; k++) begin
-      reg_check(16'(16'h0118 + k), {8'd0, slice_drops[k], 2'd0, slice_receiving[k], slice_uses[k], slice_channel[k]});
+      reg_check(16'(16'h0118 + k), {8'd0, slice_drops[k], 1'b0, slice_held[k], slice_receiving[k], slice_uses[k],
+                                    slice_channel[k]});
     end
     reg_write(16'h0100, 32'hFFFF_FFFF, ST_OK);
     reg_check(16'h0100, 32'h0000_0001);
--- a/tests/unit/slice_allocator_tb.sv
+++ b/tests/unit/slice_allocator_tb.sv
@@ -20,6 +20,7 @@
   channel_t [N_SLICES-1:0]   slice_channel;
   logic [N_SLICES-1:0]       slice_retune;
   logic [N_SLICES-1:0][2:0]  slice_uses;
+  logic [N_SLICES-1:0]       slice_held;
   logic                      cca_valid;
   logic                      cca_ok;
   logic [2:0]                cca_slice;
@@ -41,6 +42,7 @@
     .slice_channel   (slice_channel),
     .slice_retune    (slice_retune),
     .slice_uses      (slice_uses),
+    .slice_held      (slice_held),
     .cca_valid       (cca_valid),
     .cca_ok          (cca_ok),
     .cca_slice       (cca_slice),
@@ -51,6 +53,7 @@
 
   int errors = 0;
   int vectors = 0;
+  int resets = 0;
 
   // Compare one field and report the first mismatches
   task automatic expect_equal(string name, logic [63:0] actual, logic [63:0] expected);
@@ -69,7 +72,7 @@
     int    fields;
     logic [63:0] in_valid, in_use, in_channel, in_bc, in_cca, in_receiving, in_preamble, in_clear;
     logic [63:0] exp_channels, exp_uses, exp_retune, exp_cca_valid, exp_cca_ok, exp_cca_slice;
-    logic [63:0] exp_commit, exp_rejects;
+    logic [63:0] exp_commit, exp_rejects, exp_held;
 
     if (!$value$plusargs("vectors=%s", path)) begin
       $display("no +vectors= file given");
@@ -94,11 +97,25 @@
       if (line.len() == 0 || line[0] == "#") begin
         continue;
       end
-      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
+
+      // Assert the reset between directed cases and see every flag and hold drop without a clock edge
+      if (line.substr(0, 4) == "reset") begin
+        rst_n = 1'b0;
+        #1;
+        expect_equal("slice_uses in reset", 64'(slice_uses), 64'd0);
+        expect_equal("slice_held in reset", 64'(slice_held), 64'd0);
+        @(posedge clk);
+        @(negedge clk);
+        rst_n = 1'b1;
+        resets++;
+        continue;
+      end
+
+      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                        in_valid, in_use, in_channel, in_bc, in_cca, in_receiving, in_preamble, in_clear,
                        exp_channels, exp_uses, exp_retune, exp_cca_valid, exp_cca_ok, exp_cca_slice,
-                       exp_commit, exp_rejects);
-      if (fields != 16) begin
+                       exp_commit, exp_rejects, exp_held);
+      if (fields != 17) begin
         $display("vector %0d: %0d fields in '%s'", vectors, fields, line);
         errors++;
         break;
@@ -123,6 +140,7 @@
       end
       expect_equal("commit_cycles", 64'(commit_cycles), exp_commit);
       expect_equal("rejects", 64'(rejects), exp_rejects);
+      expect_equal("slice_held", 64'(slice_held), exp_held);
       vectors++;
       if (vectors % 1000 == 0) begin
         $display("%0d vectors, %0d errors", vectors, errors);
@@ -131,7 +149,7 @@
     end
     $fclose(file);
 
-    $display("%0d vectors checked, %0d errors", vectors, errors);
+    $display("%0d vectors checked across %0d resets, %0d errors", vectors, resets, errors);
     if (errors == 0 && vectors > 0) begin
       $display("UNIT PASS");
     end else begin
--- a/tests/unit/units.mk
+++ b/tests/unit/units.mk
@@ -16,7 +16,8 @@
 
 UNIT_FILES_slice_allocator := rtl/wisun_pkg.sv rtl/slice_allocator_lowest.sv rtl/slice_allocator_victim.sv \
   rtl/slice_allocator.sv
-UNIT_ARGS_slice_allocator := +vectors=tests/cases/alloc_vectors.txt
+UNIT_ARGS_slice_allocator := +vectors=tests/cases/alloc_vectors_a.txt
+UNIT_DATA_slice_allocator = $(U)/alloc_vectors_a.txt
 
 UNIT_FILES_cca_decision := rtl/cca_decision.sv
 UNIT_FILES_slot_timer := rtl/slot_timer.sv
@@ -32,8 +33,20 @@
 
 U := $(BUILD)/unit
 
+# Write a revision's vectors again and compare them with the stored ones
+# $(1) model, $(2) revision, $(3) vector file
+define revision_vectors
+$(U)/$(3): model/$(1) model/alloc_model.py tests/cases/$(3)
+	@mkdir -p $(U)
+	@python3 model/$(1) --vectors $$@ --seed 1 --cycles 4000 --revision $(2) > /dev/null
+	@diff <(tail -n +2 $$@) <(tail -n +2 tests/cases/$(3)) > /dev/null \
+	  || { echo "tests/cases/$(3) differs from what model/$(1) writes"; rm -f $$@; exit 1; }
+endef
+
+$(eval $(call revision_vectors,alloc_model.py,A,alloc_vectors_a.txt))
+
 # Run one unit testbench in the simulator and keep its log
-$(U)/%.log: tests/unit/%_tb.sv $$(UNIT_FILES_$$*) tests/unit/units.mk
+$(U)/%.log: tests/unit/%_tb.sv $$(UNIT_FILES_$$*) $$(UNIT_DATA_$$*) tests/unit/units.mk
 	@mkdir -p $(U)
 	@printf '%s\n' $(UNIT_FILES_$*) tests/unit/$*_tb.sv > $(U)/$*.f
 	@echo "unit $*"
