--- a/tb/rpdcch_tb.sv
+++ b/tb/rpdcch_tb.sv
@@ -1438,6 +1438,12 @@
       load_case(names[n]);
       configure_case();
       play_case(mode, est_lag);
+
+      // The search must keep the committed AS bits. Each RNTI register is written with AS
+      // inverted once the case's words are in, and the next case's writes restore it.
+      for (int i = 0; i < 4; i++)
+        apb_write_word(ADDR_RNTI0 + 12'(4 * i), case_register(ADDR_RNTI0 + 12'(4 * i)) ^ 32'h0002_0000);
+
       wait_records();
       expect_status(lost_status());
     end
@@ -2403,7 +2409,8 @@
       "dmrs":         run_dmrs();
       "elens":        run_cases('{"elens", "short", "sizes", "short", "sizes"}, OVERLAPPED, 0);
       "cases":        run_cases('{"rnti1", "rnti4", "lowgain", "fullscale", "edge_crs", "edge_dmrs", "edge_weak",
-                                  "ties", "erasure", "reg", "reg_start1", "reg_start2", "reg_small"}, OVERLAPPED, 0);
+                                  "ties", "erasure", "reg", "reg_start1", "reg_start2", "reg_small",
+                                  "as_ports", "as_order", "as_equal"}, OVERLAPPED, 0);
       "config":       run_config();
       "backpressure": run_backpressure();
       "resets":       run_resets();
@@ -2433,7 +2440,7 @@
 
   function automatic logic [31:0] register_mask(input logic [11:0] address);
     if (address >= ADDR_RNTI0 && address < ADDR_RNTI0 + 16)
-      return 32'h0001_FFFF;
+      return 32'h0003_FFFF;
     if (address >= ADDR_CAND0 && address < ADDR_CAND1 + 64)
       return 32'h0000_033F;
     case (address)
