--- a/tb/rpdcch_tb.sv
+++ b/tb/rpdcch_tb.sv
@@ -2403,7 +2403,8 @@
       "dmrs":         run_dmrs();
       "elens":        run_cases('{"elens", "short", "sizes", "short", "sizes"}, OVERLAPPED, 0);
       "cases":        run_cases('{"rnti1", "rnti4", "lowgain", "fullscale", "edge_crs", "edge_dmrs", "edge_weak",
-                                  "ties", "erasure", "reg", "reg_start1", "reg_start2", "reg_small"}, OVERLAPPED, 0);
+                                  "ties", "erasure", "reg", "reg_start1", "reg_start2", "reg_small",
+                                  "as_ports", "as_order", "as_equal"}, OVERLAPPED, 0);
       "config":       run_config();
       "backpressure": run_backpressure();
       "resets":       run_resets();
@@ -2433,7 +2434,7 @@
 
   function automatic logic [31:0] register_mask(input logic [11:0] address);
     if (address >= ADDR_RNTI0 && address < ADDR_RNTI0 + 16)
-      return 32'h0001_FFFF;
+      return 32'h0003_FFFF;
     if (address >= ADDR_CAND0 && address < ADDR_CAND1 + 64)
       return 32'h0000_033F;
     case (address)
