--- a/rtl/config_regs.v
+++ b/rtl/config_regs.v
@@ -112,7 +112,7 @@
             code_neg <= 31'd0;
             acc_symbols <= 9'd64;
             peak_ratio <= 8'h30;
-            fp_ratio <= 8'h18;
+            fp_ratio <= 8'h30;
             noise_gap <= 7'h20;
             search_len <= 6'h08;
             peak_min <= 17'd256;
@@ -124,7 +124,7 @@
             tmpl_groups <= 5'd8;
             tmpl_pre <= 4'd4;
             scr_seed <= 15'h0001;
-            dll_thresh <= 16'd64;
+            dll_thresh <= 16'd512;
         end else if (accepted) begin
             case (cfg_addr)
                 ADDR_CODE_POS: begin
