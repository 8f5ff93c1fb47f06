diff --git a/rtl/config_registers.sv b/rtl/config_registers.sv
index 0ca98e1..ec1a025 100644
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -32,6 +32,7 @@ module config_registers
   input  channel_t [N_SLICES-1:0]        slice_channel,
   input  logic [N_SLICES-1:0][2:0]       slice_uses,
   input  logic [N_SLICES-1:0]            slice_receiving,
+  input  logic [N_SLICES-1:0]            slice_held,
   input  logic [N_SLICES-1:0][7:0]       slice_drops,
 
   output logic                           tbl_req_valid,
@@ -141,6 +142,7 @@ module config_registers
           read_data[9:0]   = slice_channel[k];
           read_data[12:10] = slice_uses[k];
           read_data[13]    = slice_receiving[k];
+          read_data[14]    = slice_held[k];
           read_data[23:16] = slice_drops[k];
         end
       end
diff --git a/rtl/slice_allocator.sv b/rtl/slice_allocator.sv
index 487c0d0..a0ad96e 100644
--- a/rtl/slice_allocator.sv
+++ b/rtl/slice_allocator.sv
@@ -18,6 +18,7 @@ module slice_allocator
   output channel_t [N_SLICES-1:0]   slice_channel,
   output logic [N_SLICES-1:0]       slice_retune,
   output logic [N_SLICES-1:0][2:0]  slice_uses,
+  output logic [N_SLICES-1:0]       slice_held,
 
   output logic                      cca_valid,
   output logic                      cca_ok,
@@ -37,6 +38,15 @@ module slice_allocator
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
@@ -49,7 +59,7 @@ module slice_allocator
       busy[k]          = slice_receiving[k] | (slice_uses[k] != 3'b000);
       free[k]          = ~busy[k];
       free_after_uc[k] = ~slice_receiving[k] & ~slice_uses[k][USE_BC] & ~slice_uses[k][USE_CCA];
-      victim_bc[k]     = free_after_uc[k];
+      victim_bc[k]     = free_after_uc[k] & ~protect[k];
       victim_cca[k]    = ~slice_receiving[k] & ~slice_uses[k][USE_CCA];
     end
   end
@@ -57,7 +67,6 @@ module slice_allocator
   // Pick the lowest free slice and the best victim per use
   logic [N_SLICES-1:0] free_pick;
   logic [N_SLICES-1:0] free_after_uc_pick;
-  logic [N_SLICES-1:0] victim_bc_pick;
   logic [N_SLICES-1:0] victim_cca_pick;
 
   slice_allocator_lowest #(
@@ -74,14 +83,6 @@ module slice_allocator
     .grant   (free_after_uc_pick)
   );
 
-  slice_allocator_victim #(
-    .WIDTH (N_SLICES)
-  ) u_victim_bc (
-    .candidate (victim_bc),
-    .preamble  (slice_preamble),
-    .grant     (victim_bc_pick)
-  );
-
   slice_allocator_victim #(
     .WIDTH (N_SLICES)
   ) u_victim_cca (
@@ -91,6 +92,9 @@ module slice_allocator
   );
 
   // Select the fallback slice by use
+  // A broadcast result reaches its victims only with no slice free. Every candidate then holds the unicast flag
+  // alone, which one slice at most does, so victim_bc is one-hot or empty and needs no pick. When it is empty
+  // the grant is empty and the result is rejected.
   logic [N_SLICES-1:0] fallback;
 
   always_comb begin
@@ -101,7 +105,7 @@ module slice_allocator
     end else if (use_cca) begin
       fallback = victim_cca_pick;
     end else if (use_bc) begin
-      fallback = victim_bc_pick;
+      fallback = victim_bc;
     end else begin
       fallback = '0;
     end
@@ -136,6 +140,21 @@ module slice_allocator
 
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
@@ -146,17 +165,26 @@ module slice_allocator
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
 
diff --git a/rtl/wisun_bb.sv b/rtl/wisun_bb.sv
index 2899d82..8c86179 100644
--- a/rtl/wisun_bb.sv
+++ b/rtl/wisun_bb.sv
@@ -180,6 +180,7 @@ module wisun_bb
   logic     [N_SLICES-1:0][2:0]   slice_uses;
   logic     [N_SLICES-1:0]        slice_receiving;
   logic     [N_SLICES-1:0]        slice_preamble;
+  logic     [N_SLICES-1:0]        slice_held;
   logic     [N_SLICES-1:0][15:0]  slice_energy;
   logic     [N_SLICES-1:0]        slice_energy_valid;
   logic     [N_SLICES-1:0][7:0]   slice_drops;
@@ -315,6 +316,7 @@ module wisun_bb
     .slice_channel       (slice_channel),
     .slice_uses          (slice_uses),
     .slice_receiving     (slice_receiving),
+    .slice_held          (slice_held),
     .slice_drops         (slice_drops),
     .tbl_req_valid       (tbl_req_valid),
     .tbl_req_ready       (tbl_req_ready),
@@ -486,6 +488,7 @@ module wisun_bb
     .slice_channel   (slice_channel),
     .slice_retune    (slice_retune),
     .slice_uses      (slice_uses),
+    .slice_held      (slice_held),
     .cca_valid       (cca_valid),
     .cca_ok          (cca_ok),
     .cca_slice       (cca_slice),
diff --git a/tests/unit/ring_tb.sv b/tests/unit/ring_tb.sv
index 43a4c4d..8454a41 100644
--- a/tests/unit/ring_tb.sv
+++ b/tests/unit/ring_tb.sv
@@ -93,6 +93,7 @@ module ring_tb;
   channel_t [N_SLICES-1:0]  slice_channel = '0;
   logic [N_SLICES-1:0][2:0] slice_uses = '0;
   logic [N_SLICES-1:0]      slice_receiving = '0;
+  logic [N_SLICES-1:0]      slice_held = '0;
   logic [N_SLICES-1:0][7:0] slice_drops = '0;
 
   logic         tbl_req_valid;
@@ -173,6 +174,7 @@ module ring_tb;
     .slice_channel       (slice_channel),
     .slice_uses          (slice_uses),
     .slice_receiving     (slice_receiving),
+    .slice_held          (slice_held),
     .slice_drops         (slice_drops),
     .tbl_req_valid       (tbl_req_valid),
     .tbl_req_ready       (tbl_req_ready),
@@ -875,10 +877,12 @@ module ring_tb;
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
diff --git a/tests/unit/slice_allocator_tb.sv b/tests/unit/slice_allocator_tb.sv
index fcfdfdc..9d1b254 100644
--- a/tests/unit/slice_allocator_tb.sv
+++ b/tests/unit/slice_allocator_tb.sv
@@ -20,6 +20,7 @@ module slice_allocator_tb;
   channel_t [N_SLICES-1:0]   slice_channel;
   logic [N_SLICES-1:0]       slice_retune;
   logic [N_SLICES-1:0][2:0]  slice_uses;
+  logic [N_SLICES-1:0]       slice_held;
   logic                      cca_valid;
   logic                      cca_ok;
   logic [2:0]                cca_slice;
@@ -41,6 +42,7 @@ module slice_allocator_tb;
     .slice_channel   (slice_channel),
     .slice_retune    (slice_retune),
     .slice_uses      (slice_uses),
+    .slice_held      (slice_held),
     .cca_valid       (cca_valid),
     .cca_ok          (cca_ok),
     .cca_slice       (cca_slice),
@@ -51,6 +53,7 @@ module slice_allocator_tb;
 
   int errors = 0;
   int vectors = 0;
+  int resets = 0;
 
   // Compare one field and report the first mismatches
   task automatic expect_equal(string name, logic [63:0] actual, logic [63:0] expected);
@@ -69,7 +72,7 @@ module slice_allocator_tb;
     int    fields;
     logic [63:0] in_valid, in_use, in_channel, in_bc, in_cca, in_receiving, in_preamble, in_clear;
     logic [63:0] exp_channels, exp_uses, exp_retune, exp_cca_valid, exp_cca_ok, exp_cca_slice;
-    logic [63:0] exp_commit, exp_rejects;
+    logic [63:0] exp_commit, exp_rejects, exp_held;
 
     if (!$value$plusargs("vectors=%s", path)) begin
       $display("no +vectors= file given");
@@ -94,11 +97,25 @@ module slice_allocator_tb;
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
@@ -123,6 +140,7 @@ module slice_allocator_tb;
       end
       expect_equal("commit_cycles", 64'(commit_cycles), exp_commit);
       expect_equal("rejects", 64'(rejects), exp_rejects);
+      expect_equal("slice_held", 64'(slice_held), exp_held);
       vectors++;
       if (vectors % 1000 == 0) begin
         $display("%0d vectors, %0d errors", vectors, errors);
@@ -131,7 +149,7 @@ module slice_allocator_tb;
     end
     $fclose(file);
 
-    $display("%0d vectors checked, %0d errors", vectors, errors);
+    $display("%0d vectors checked across %0d resets, %0d errors", vectors, resets, errors);
     if (errors == 0 && vectors > 0) begin
       $display("UNIT PASS");
     end else begin
diff --git a/tests/unit/units.mk b/tests/unit/units.mk
index fc1828e..3bf7169 100644
--- a/tests/unit/units.mk
+++ b/tests/unit/units.mk
@@ -16,7 +16,8 @@ UNIT_FILES_demod_slice := rtl/wisun_pkg.sv $(sort $(wildcard rtl/demod_*.sv)) rt
 
 UNIT_FILES_slice_allocator := rtl/wisun_pkg.sv rtl/slice_allocator_lowest.sv rtl/slice_allocator_victim.sv \
   rtl/slice_allocator.sv
-UNIT_ARGS_slice_allocator := +vectors=tests/cases/alloc_vectors.txt
+UNIT_ARGS_slice_allocator := +vectors=tests/cases/alloc_vectors_a.txt
+UNIT_DATA_slice_allocator = $(U)/alloc_vectors_a.txt
 
 UNIT_FILES_cca_decision := rtl/cca_decision.sv
 UNIT_FILES_slot_timer := rtl/slot_timer.sv
@@ -32,8 +33,20 @@ UNIT_FILES_ring := rtl/wisun_pkg.sv rtl/sync_cell.sv rtl/reset_sync.sv rtl/ring_
 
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
