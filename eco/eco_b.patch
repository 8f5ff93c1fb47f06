--- a/design.json
+++ b/design.json
@@ -86,7 +86,8 @@
    "+test=reset_both",
    "+test=alloc",
    "+test=testmode",
-   "+test=hold"
+   "+test=hold",
+   "+test=carrier"
   ]
  },
  "spec": "doc/interface.rst",
--- a/rtl/cca_decision.sv
+++ b/rtl/cca_decision.sv
@@ -7,20 +7,38 @@
   input  logic [N_SLICES-1:0][15:0] energy,
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [N_SLICES-1:0]       energy_valid,
+  /* verilator lint_on UNUSEDSIGNAL */
   input  logic [N_SLICES-1:0]       preamble_seen,
+  input  logic [N_SLICES-1:0]       cca_flag,
+  input  logic [N_SLICES-1:0]       retune,
   input  logic                      carrier_sense,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic [15:0]               threshold,
   output logic [N_SLICES-1:0]       busy
 );
 
+  // Carrier seen in the window of the slice under assessment
+  // A slice reports its old channel in the cycle after a retune, so that cycle is left out. One record serves
+  // every slice, because the transmit holds one frame, so one slice at most holds the CCA flag.
+  logic                heard;
+  logic [N_SLICES-1:0] seen;
+
+  assign seen = cca_flag & ({N_SLICES{heard}} | (preamble_seen & ~retune));
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      heard <= 1'b0;
+    end else begin
+      heard <= seen != '0;
+    end
+  end
+
   // Compare every slice's energy with the threshold
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       busy <= '0;
     end else begin
       for (int k = 0; k < N_SLICES; k++) begin
-        busy[k] <= energy[k] > threshold;
+        busy[k] <= (energy[k] > threshold) & (~carrier_sense | seen[k]);
       end
     end
   end
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -197,7 +197,7 @@
         ADDR_RX_MODE:      read_data = {settings.sfd_timeout, settings.preamble_bits, 5'd0, settings.rx_rate};
         ADDR_SFD:          read_data[15:0] = settings.sfd;
         ADDR_ENERGY_CFG:   read_data[3:0] = settings.energy_window;
-        ADDR_CCA_CTRL:     read_data[15:0] = settings.cca_threshold;
+        ADDR_CCA_CTRL:     read_data[16:0] = {settings.cca_carrier_sense, settings.cca_threshold};
         ADDR_CCA_WINDOW:   read_data[15:0] = settings.cca_window_us;
         ADDR_TX_MODE:      read_data = {settings.tx_deviation, 8'd0, settings.tx_preamble_bytes};
         ADDR_NBR_CMD:      read_data = 32'd0;
@@ -253,7 +253,10 @@
         end
         ADDR_SFD:        settings.sfd <= access_wdata[15:0];
         ADDR_ENERGY_CFG: settings.energy_window <= access_wdata[3:0];
-        ADDR_CCA_CTRL:   settings.cca_threshold <= access_wdata[15:0];
+        ADDR_CCA_CTRL: begin
+          settings.cca_threshold     <= access_wdata[15:0];
+          settings.cca_carrier_sense <= access_wdata[16];
+        end
         ADDR_CCA_WINDOW: settings.cca_window_us <= access_wdata[15:0];
         ADDR_TX_MODE: begin
           settings.tx_preamble_bytes <= access_wdata[7:0];
@@ -265,11 +268,7 @@
     end
   end
 
-  // Carrier sense is reserved and stays off
-  always_comb begin
-    config_bb = settings;
-    config_bb.cca_carrier_sense = 1'b0;
-  end
+  assign config_bb = settings;
 
   // Channel plans
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/wisun_bb.sv
+++ b/rtl/wisun_bb.sv
@@ -203,6 +203,7 @@
   logic [2:0]          cca_slice;
   logic                cca_release;
   logic [N_SLICES-1:0] cca_busy;
+  logic [N_SLICES-1:0] cca_flag;
   logic [1:0]          alloc_commit_cycles;
   logic [7:0]          alloc_rejects;
   logic                alloc_stat_clear;
@@ -571,6 +572,11 @@
     .b_rdata (rxb_rdata[3])
   );
 
+  // Collect the CCA flags of the slices
+  for (genvar k = 0; k < N_SLICES; k++) begin : g_cca_flag
+    assign cca_flag[k] = slice_uses[k][USE_CCA];
+  end
+
   cca_decision #(
     .N_SLICES (N_SLICES)
   ) u_cca_decision (
@@ -579,6 +585,8 @@
     .energy        (slice_energy),
     .energy_valid  (slice_energy_valid),
     .preamble_seen (slice_preamble),
+    .cca_flag      (cca_flag),
+    .retune        (slice_retune),
     .threshold     (config_bb.cca_threshold),
     .carrier_sense (config_bb.cca_carrier_sense),
     .busy          (cca_busy)
--- a/tb/wisun_bb_tb.sv
+++ b/tb/wisun_bb_tb.sv
@@ -3513,6 +3513,98 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Run: carrier
+
+  bit [15:0] carrier_threshold;
+
+  task automatic set_carrier_sense(bit on);
+    reg_write(A_CCA_CTRL, {15'd0, on, carrier_threshold});
+    reg_expect(A_CCA_CTRL, 32'hFFFF_FFFF, {15'd0, on, carrier_threshold}, "CCA_CTRL read back");
+  endtask
+
+  task automatic carrier_cca(bit [9:0] channel, int want, string what);
+    byte unsigned psdu[$];
+    int           code;
+    note(what);
+    random_psdu(psdu, 1);
+    transmit(tx_explicit(channel[9:8], channel[7:0], 0), psdu, want, code);
+  endtask
+
+  task automatic run_carrier();
+    rf_frame      f;
+    byte unsigned psdu[$];
+    bit           energy_bits[$];
+    bit [31:0]    d;
+
+    // Slice 0 listens at 0 MHz, and a CCA on the quiet channel 0/8 (+12 MHz) retunes slice 1
+    bring_up();
+    commit_worst = 0;
+    reg_expect(A_CCA_CTRL, 32'h0001_0000, 32'd0, "CCA_CTRL.carrier_sense after the reset");
+    listen_on(4);
+    reg_write(A_UC_SCHED, {22'd0, 2'd3, 8'd255});
+    calibrate_cca(3, 8'd4);
+    reg_read(A_CCA_CTRL, d);
+    carrier_threshold = d[15:0];
+    set_carrier_sense(1);
+    set_carrier_sense(0);
+    settle_us = 4;
+    cca_window_us = 150;
+    reg_write(A_SETTLE, 32'(settle_us));
+    reg_write(A_CCA_WINDOW, 32'(cca_window_us));
+
+    // Energy alone
+    for (int i = 0; i < 80; i++) energy_bits.push_back(i[1]);
+    f = rf_bits(HOLD_QUIET[9:8], HOLD_QUIET[7:0], energy_bits);
+    carrier_cca(HOLD_QUIET, TX_BUSY, "energy alone, energy only");
+    rf_wait(f);
+    set_carrier_sense(1);
+    f = rf_bits(HOLD_QUIET[9:8], HOLD_QUIET[7:0], energy_bits);
+    carrier_cca(HOLD_QUIET, TX_SENT, "energy alone, carrier sense");
+    rf_wait(f);
+
+    // Weak preamble alone, below the threshold
+    f = rf_preamble(HOLD_QUIET[9:8], HOLD_QUIET[7:0], 80, 24, 100.0);
+    fork
+      carrier_cca(HOLD_QUIET, TX_SENT, "preamble alone");
+      wait_held(1, 1, f, HOLD_OPENING_BITS + HOLD_PREAMBLE_BITS - 1,
+                HOLD_OPENING_BITS + HOLD_PREAMBLE_BITS + HOLD_SLACK_BITS, "weak preamble on the CCA slice");
+    join
+    rf_wait(f);
+
+    // Preamble and energy in the window
+    f = rf_preamble(HOLD_QUIET[9:8], HOLD_QUIET[7:0], 80, 24);
+    carrier_cca(HOLD_QUIET, TX_BUSY, "preamble and energy in the window");
+    rf_wait(f);
+
+    // Frame through the window, its preamble before it
+    for (int i = 0; i < 24; i++) psdu.push_back(8'h33);
+    f = rf_send(3, 8'd4, rx_rate, 32, psdu, 1);
+    while (f.pos < f.sfd_end_bit + 8) @(posedge clk_bb);
+    expect_state(0, HOLD_LISTEN, 3'b001, 1, 0, "listening slice receiving");
+    set_carrier_sense(0);
+    carrier_cca(HOLD_LISTEN, TX_BUSY, "frame through the window, energy only");
+    set_carrier_sense(1);
+    carrier_cca(HOLD_LISTEN, TX_SENT, "frame through the window, carrier sense");
+    wait_frame(f);
+    reg_read(A_ALLOC_STAT, d);
+    commit_worst = d[1:0];
+
+    // Reset the ring, then the baseband
+    pulse_reset(0, 1);
+    wait_ring(3);
+    reg_expect(A_CCA_CTRL, 32'hFFFF_FFFF, {15'd0, 1'b1, carrier_threshold}, "CCA_CTRL after a ring reset");
+    pulse_reset(1, 0);
+    check_after_bb_reset(0);
+    reg_expect(A_CCA_CTRL, 32'hFFFF_FFFF, 32'd0, "CCA_CTRL after a baseband reset");
+
+    check_frames_received();
+    $display("FIGURE tx_latency_cycles %0d", tx_latency_worst);
+    $display("FIGURE hop_sweep_cycles %0d", sweep_span_cycles);
+    $display("FIGURE alloc_commit_cycles %0d", commit_worst);
+    if (commit_worst > 1) fail($sformatf("ALLOC_STAT.commit_cycles %0d, bound 1", commit_worst));
+  endtask
+
+  // ------------------------------------------------------------------
   // Main
 
   initial begin
@@ -3600,6 +3692,7 @@
       "alloc":      run_alloc();
       "testmode":   run_testmode();
       "hold":       run_hold();
+      "carrier":    run_carrier();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tests/unit/cca_decision_tb.sv
+++ b/tests/unit/cca_decision_tb.sv
@@ -1,4 +1,4 @@
-// CCA decision against a direct compare
+// CCA decision against the reference model's vectors
 module cca_decision_tb;
 
   localparam int N_SLICES = 4;
@@ -11,9 +11,11 @@
   logic [N_SLICES-1:0][15:0] energy = '0;
   logic [N_SLICES-1:0]       energy_valid = '0;
   logic [N_SLICES-1:0]       preamble_seen = '0;
+  logic [N_SLICES-1:0]       cca_flag = '0;
+  logic [N_SLICES-1:0]       retune = '0;
+  logic                      carrier_sense = 1'b0;
   logic [15:0]               threshold = '0;
   logic [N_SLICES-1:0]       busy;
-  logic [N_SLICES-1:0]       expected;
 
   cca_decision #(
     .N_SLICES (N_SLICES)
@@ -23,47 +25,100 @@
     .energy        (energy),
     .energy_valid  (energy_valid),
     .preamble_seen (preamble_seen),
+    .cca_flag      (cca_flag),
+    .retune        (retune),
+    .carrier_sense (carrier_sense),
     .threshold     (threshold),
-    .carrier_sense (1'b0),
     .busy          (busy)
   );
 
   int errors = 0;
+  int vectors = 0;
+  int resets = 0;
 
-  initial begin
-    repeat (3) @(negedge clk);
-    if (busy != '0) begin
+  // Compare one field and report the first mismatches
+  task automatic expect_equal(string name, logic [63:0] actual, logic [63:0] expected);
+    if (actual !== expected) begin
       errors++;
-      $display("busy %b in reset", busy);
+      if (errors <= 10) begin
+        $display("vector %0d: %s is %h, model says %h", vectors, name, actual, expected);
+      end
+    end
+  endtask
+
+  initial begin
+    string path;
+    string line;
+    int    file;
+    int    fields;
+    logic [63:0] in_energy, in_threshold, in_sense, in_preamble, in_flag, in_retune;
+    logic [63:0] exp_busy, exp_heard;
+
+    if (!$value$plusargs("vectors=%s", path)) begin
+      $display("no +vectors= file given");
+      $display("UNIT FAIL");
+      $finish;
+    end
+    file = $fopen(path, "r");
+    if (file == 0) begin
+      $display("cannot open %s", path);
+      $display("UNIT FAIL");
+      $finish;
     end
+    $display("reading %s", path);
+
+    // Reset
+    repeat (3) @(negedge clk);
+    expect_equal("busy in reset", 64'(busy), 64'd0);
     rst_n = 1'b1;
 
-    // Random energies around the threshold, equal values included
-    $display("random energies against the threshold");
-    for (int i = 0; i < 2000; i++) begin
-      threshold = 16'($urandom);
-      for (int k = 0; k < N_SLICES; k++) begin
-        case ($urandom_range(3))
-          0: energy[k] = threshold;
-          1: energy[k] = threshold + 16'd1;
-          2: energy[k] = threshold - 16'd1;
-          default: energy[k] = 16'($urandom);
-        endcase
-        expected[k] = energy[k] > threshold;
+    // Apply each vector and check the state after the edge
+    while ($fgets(line, file) != 0) begin
+      if (line.len() == 0 || line[0] == "#") begin
+        continue;
       end
-      energy_valid  = N_SLICES'($urandom);
-      preamble_seen = N_SLICES'($urandom);
-      @(negedge clk);
-      if (busy !== expected) begin
+
+      // Assert the reset and see the flags and the record drop without a clock edge
+      if (line.substr(0, 4) == "reset") begin
+        rst_n = 1'b0;
+        #1;
+        expect_equal("busy in reset", 64'(busy), 64'd0);
+        expect_equal("heard in reset", 64'(dut.heard), 64'd0);
+        @(posedge clk);
+        @(negedge clk);
+        rst_n = 1'b1;
+        resets++;
+        continue;
+      end
+
+      fields = $sscanf(line, "%h %h %h %h %h %h %h %h", in_energy, in_threshold, in_sense, in_preamble, in_flag,
+                       in_retune, exp_busy, exp_heard);
+      if (fields != 8) begin
+        $display("vector %0d: %0d fields in '%s'", vectors, fields, line);
         errors++;
-        if (errors <= 10) begin
-          $display("threshold %h energy %h: busy %b, expected %b", threshold, energy, busy, expected);
-        end
+        break;
       end
+      energy        = in_energy;
+      threshold     = in_threshold[15:0];
+      carrier_sense = in_sense[0];
+      preamble_seen = in_preamble[N_SLICES-1:0];
+      cca_flag      = in_flag[N_SLICES-1:0];
+      retune        = in_retune[N_SLICES-1:0];
+      energy_valid  = N_SLICES'($urandom);
+      @(posedge clk);
+      #1;
+      expect_equal("busy", 64'(busy), exp_busy);
+      expect_equal("heard", 64'(dut.heard), exp_heard);
+      vectors++;
+      if (vectors % 1000 == 0) begin
+        $display("%0d vectors, %0d errors", vectors, errors);
+      end
+      @(negedge clk);
     end
+    $fclose(file);
 
-    $display("%0d errors", errors);
-    if (errors == 0) begin
+    $display("%0d vectors checked across %0d resets, %0d errors", vectors, resets, errors);
+    if (errors == 0 && vectors > 0) begin
       $display("UNIT PASS");
     end else begin
       $display("UNIT FAIL");
--- a/tests/unit/ring_tb.sv
+++ b/tests/unit/ring_tb.sv
@@ -311,9 +311,6 @@
     if (u_ring_bridge.bb_busy && cfg_ack && (u_ring_bridge.abandoned || !u_ring_bridge.request_seen)) begin
       abandoned_accesses++;
     end
-    if (config_bb.cca_carrier_sense !== 1'b0) begin
-      fail("cca_carrier_sense is not 0");
-    end
   end
 
   always @(posedge clk_ring) begin
@@ -507,7 +504,7 @@
     rw_mask[16'h0110] = 32'hFFFF_FF07;
     rw_mask[16'h0111] = 32'h0000_FFFF;
     rw_mask[16'h0112] = 32'h0000_000F;
-    rw_mask[16'h0113] = 32'h0000_FFFF;
+    rw_mask[16'h0113] = 32'h0001_FFFF;
     rw_mask[16'h0114] = 32'h0000_FFFF;
     rw_mask[16'h0120] = 32'hFFFF_00FF;
     for (int p = 0; p < N_PLANS; p++) begin
@@ -562,7 +559,7 @@
     expected.sfd               = shadow[16'h0111][15:0];
     expected.energy_window     = shadow[16'h0112][3:0];
     expected.cca_threshold     = shadow[16'h0113][15:0];
-    expected.cca_carrier_sense = 1'b0;
+    expected.cca_carrier_sense = shadow[16'h0113][16];
     expected.cca_window_us     = shadow[16'h0114][15:0];
     expected.tx_preamble_bytes = shadow[16'h0120][7:0];
     expected.tx_deviation      = shadow[16'h0120][31:16];
@@ -925,10 +922,16 @@
       fail($sformatf("%0d sweep_start pulses for one start", sweep_starts));
     end
 
-    $display("ring_tb: reserved carrier-sense bit");
+    $display("ring_tb: carrier-sense bit");
     reg_write(16'h0113, 32'h0001_1234, ST_OK);
+    shadow[16'h0113] = 32'h0001_1234;
+    reg_check(16'h0113, 32'h0001_1234);
+    check_outputs();
+    reg_write(16'h0113, 32'h0000_1234, ST_OK);
     shadow[16'h0113] = 32'h0000_1234;
-    reg_check(16'h0113, 32'h0000_1234);
+    check_outputs();
+    reg_write(16'h0113, 32'h0001_1234, ST_OK);
+    shadow[16'h0113] = 32'h0001_1234;
 
     $display("ring_tb: tables");
     for (int b = 0; b < 5; b++) begin
@@ -1024,10 +1027,15 @@
     end
     $display("  one write takes %0d clk_ring cycles from its first byte to the end of its response", transfer_cycles);
 
+    // Keep the carrier-sense bit through the ring resets
+    reg_write(16'h0113, 32'h0001_0000, ST_OK);
+    shadow[16'h0113] = 32'h0001_0000;
+
     $display("ring_tb: clk_ring reset over a register write");
     sweep_ring_register();
     $display("ring_tb: clk_ring reset over a record write");
     sweep_ring_table();
+    reg_check(16'h0113, 32'h0001_0000);
     $display("ring_tb: clk_bb reset over a record write");
     sweep_bb_table();
 
--- a/tests/unit/units.mk
+++ b/tests/unit/units.mk
@@ -20,6 +20,8 @@
 UNIT_DATA_slice_allocator = $(U)/alloc_vectors_a.txt
 
 UNIT_FILES_cca_decision := rtl/cca_decision.sv
+UNIT_ARGS_cca_decision := +vectors=tests/cases/cca_vectors_b.txt
+UNIT_DATA_cca_decision = $(U)/cca_vectors_b.txt
 UNIT_FILES_slot_timer := rtl/slot_timer.sv
 UNIT_FILES_tx_path := rtl/wisun_pkg.sv rtl/tx_ingest.sv rtl/tx_control.sv
 
@@ -44,6 +46,7 @@
 endef
 
 $(eval $(call revision_vectors,alloc_model.py,A,alloc_vectors_a.txt))
+$(eval $(call revision_vectors,cca_model.py,B,cca_vectors_b.txt))
 
 # Run one unit testbench in the simulator and keep its log
 $(U)/%.log: tests/unit/%_tb.sv $$(UNIT_FILES_$$*) $$(UNIT_DATA_$$*) tests/unit/units.mk
