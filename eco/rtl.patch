diff --git a/rtl/cfg_sync.sv b/rtl/cfg_sync.sv
index e9aeb65..6e3bb5e 100644
--- a/rtl/cfg_sync.sv
+++ b/rtl/cfg_sync.sv
@@ -76,6 +76,7 @@ module cfg_sync
   logic [20:0]       noise;
   logic [3:0][15:0]  rnti;
   logic [3:0]        rnti_en;
+  logic [3:0]        rnti_as;
   logic [1:0][4:0]   cand_count;
   logic [31:0][5:0]  cand_start;
   logic [31:0][1:0]  cand_level;
@@ -157,7 +158,7 @@ module cfg_sync
     read_data = 32'd0;
     mapped    = 1'b1;
     if (is_rnti) begin
-      read_data = {15'd0, rnti_en[rnti_index], rnti[rnti_index]};
+      read_data = {14'd0, rnti_as[rnti_index], rnti_en[rnti_index], rnti[rnti_index]};
     end else if (is_cand) begin
       read_data = {22'd0, cand_level[cand_index], 2'd0, cand_start[cand_index]};
     end else begin
@@ -200,6 +201,7 @@ module cfg_sync
       noise        <= '0;
       rnti         <= '0;
       rnti_en      <= '0;
+      rnti_as      <= '0;
       cand_count   <= '0;
       cand_start   <= '0;
       cand_level   <= '0;
@@ -207,6 +209,7 @@ module cfg_sync
       if (is_rnti) begin
         rnti[rnti_index]    <= held_wdata[15:0];
         rnti_en[rnti_index] <= held_wdata[16];
+        rnti_as[rnti_index] <= held_wdata[17];
       end else if (is_cand) begin
         cand_start[cand_index] <= held_wdata[5:0];
         cand_level[cand_index] <= held_wdata[9:8];
@@ -258,6 +261,7 @@ module cfg_sync
     cfg.noise        = noise;
     cfg.rnti         = rnti;
     cfg.rnti_en      = rnti_en;
+    cfg.rnti_as      = rnti_as;
     cfg.cand_count   = cand_count;
     cfg.cand_start   = cand_start;
     cfg.cand_level   = cand_level;
diff --git a/rtl/crc_check.sv b/rtl/crc_check.sv
index bb51f04..32929c7 100644
--- a/rtl/crc_check.sv
+++ b/rtl/crc_check.sv
@@ -6,6 +6,7 @@ module crc_check
   input  logic             rst,
   input  logic [3:0][15:0] rnti,
   input  logic [3:0]       rnti_en,
+  input  logic [3:0]       rnti_as,
   input  logic             dec_valid,
   output logic             dec_ready,
   input  logic [63:0]      dec_bits,
@@ -42,28 +43,46 @@ module crc_check
   // Parity bit k is crc[15 - k] and is sent as c_(A+k), which sits at block[k] once the
   // payload has been shifted out.
   logic [3:0] match;
+  logic [3:0] match_masked;                 // antenna port 1
+  logic [3:0] match_either;
   logic [1:0] match_index;
+  logic       eligible;
+  logic       masked;                       // form of the reported match
+
+  // Only a second-slot block at K0 can be a format 0 uplink grant, so only such a block
+  // is compared against the antenna-selection mask.
+  assign eligible = slot_number[0] & ~size;
 
   always_comb begin
     for (int i = 0; i < 4; i++) begin
       logic [15:0] expected;
+      logic [15:0] expected_masked;
       expected = crc ^ rnti[i];
       match[i] = rnti_en[i];
+
+      expected_masked = expected ^ 16'h0001;  // inverts c_(A+15)
+      match_masked[i] = rnti_en[i] & rnti_as[i] & eligible;
+
       for (int k = 0; k < 16; k++) begin
         if (block[k] != expected[15 - k]) begin
           match[i] = 1'b0;
         end
+        if (block[k] != expected_masked[15 - k]) begin
+          match_masked[i] = 1'b0;
+        end
       end
     end
-    if (match[0]) begin
+    match_either = match | match_masked;
+    if (match_either[0]) begin
       match_index = 2'd0;
-    end else if (match[1]) begin
+    end else if (match_either[1]) begin
       match_index = 2'd1;
-    end else if (match[2]) begin
+    end else if (match_either[2]) begin
       match_index = 2'd2;
     end else begin
       match_index = 2'd3;
     end
+    masked = match_masked[match_index];
   end
 
   // CONTROL
@@ -87,7 +106,7 @@ module crc_check
           end
         end
         CHECK: begin
-          if (|match) begin
+          if (|match_either) begin
             phase <= SEND;
           end else begin
             phase       <= IDLE;
@@ -126,7 +145,7 @@ module crc_check
   // DCI RECORD
   always_ff @(posedge clk) begin
     if (phase == CHECK) begin
-      dci_data <= {4'b0000, match_index, size, candidate, slot_number, payload};
+      dci_data <= {3'b000, masked, match_index, size, candidate, slot_number, payload};
     end
   end
 
diff --git a/rtl/rpdcch.sv b/rtl/rpdcch.sv
index dac0910..2661a28 100644
--- a/rtl/rpdcch.sv
+++ b/rtl/rpdcch.sv
@@ -344,6 +344,7 @@ module rpdcch
     .rst         (rst),
     .rnti        (work.rnti),
     .rnti_en     (work.rnti_en),
+    .rnti_as     (work.rnti_as),
     .dec_valid   (dec_valid),
     .dec_ready   (dec_ready),
     .dec_bits    (dec_bits),
diff --git a/rtl/rpdcch_pkg.sv b/rtl/rpdcch_pkg.sv
index 496e7f0..9df5d63 100644
--- a/rtl/rpdcch_pkg.sv
+++ b/rtl/rpdcch_pkg.sv
@@ -3,6 +3,7 @@ package rpdcch_pkg;
 
   // WORKING SET
   typedef struct packed {
+    logic [3:0]            rnti_as;         // antenna-selection mask on uplink grants
     logic                  enable;
     logic                  dmrs;            // one-layer mode
     logic [1:0]            reg_mode;        // per slot parity: REG candidates
