--- a/tb/tb_uwbrx.sv
+++ b/tb/tb_uwbrx.sv
@@ -738,6 +738,7 @@
       longint ts_die;
       longint ts_bench;
       longint base;
+      longint last_symbol;
       int fp_bin;
       int peak_bin;
       int peak;
@@ -855,7 +856,12 @@
         end
       end
       else begin
-        rx.half = find_half(rx.s0, rx.match_symbol - 1, rx.match_symbol - model.sfd_timeout - 3 * n_symbols - 80, n_symbols, peak, peak_bin, noise, fp_bin);
+        // The detected half ended before the delimiter search began. The bound keeps out a later half
+        // whose peak, noise and first path read the same, as short halves at low noise can.
+        last_symbol = (5 * search_word - 480 - rx.s0) / SYMBOL_SAMPLES - 1;
+        if (last_symbol > rx.match_symbol - 1)
+          last_symbol = rx.match_symbol - 1;
+        rx.half = find_half(rx.s0, last_symbol, rx.match_symbol - model.sfd_timeout - 3 * n_symbols - 80, n_symbols, peak, peak_bin, noise, fp_bin);
       end
       if (!rx.half.found) begin
         fail($sformatf("%s: report (peak %0d at %0d, noise %0d, fp_bin %0d) matches no detected half of %0d symbols in the model", what, peak, peak_bin, noise, fp_bin, n_symbols));
@@ -2312,13 +2318,13 @@
       case (addr)
         8'h00: return 32'h18;
         8'h03: return 32'd64;
-        8'h04: return 32'h0820_1830;
+        8'h04: return 32'h0820_3030;
         8'h05: return 32'd256;
         8'h06: return 32'h4008_00B4;
         8'h07: return 32'h01F0_0010;
         8'h08: return 32'h0000_0408;
         8'h09: return 32'h1;
-        8'h0A: return 32'd64;
+        8'h0A: return 32'd512;
         8'h12: return 32'h5557_4231;
         default: return 32'h0;
       endcase
@@ -2613,6 +2619,96 @@
         expect_equal("report behind a data packet: ERRORS.dropped", value[23:16], dropped + 1);
     endtask
 
+    // one frame from a fresh enable, its report, data and loop offset against the model
+    task receive_from_enable(input tx_frame frame, input longint planned, input string what, input bit against_sent, output reception rx);
+      longint enable_index;
+      int values[$];
+      realtime stamps[$];
+
+      launch(frame);
+      wait_index(planned - 85);
+      start_reception(32'h18, enable_index);
+      fork
+        receive_frame(frame, what, against_sent, 0, rx);
+        watch_offset(values, stamps);
+      join
+      if (rx != null && rx.half != null && rx.half.found)
+        check_offset_series(what, rx, frame, values, stamps);
+      check_status_after_frame(what);
+      stop_reception(32'h18);
+    endtask
+
+    function void replace_paths(tx_frame frame, int delays[$], real gains[$]);
+      real angle;
+      frame.tap_delay.delete();
+      frame.tap_i.delete();
+      frame.tap_q.delete();
+      foreach (delays[p]) begin
+        angle = TWO_PI * random.uniform();
+        frame.add_tap(delays[p], gains[p] * $cos(angle), gains[p] * $sin(angle));
+      end
+    endfunction
+
+    // frames at the reset values, with the code the only register written
+    task run_defaults();
+      int starts[4] = '{-250, 0, 180, 420};
+      bit [31:0] code_pos;
+      bit [31:0] code_neg;
+      tx_frame frame;
+      longint planned;
+      reception rx;
+      int delay;
+      int later;
+      string what;
+
+      watchdog_us = 1500.0;
+      power_up();
+      fe.noise_sigma = 0.35;
+
+      // the two thresholds as the frames meet them
+      expect_register(8'h04, reset_value(8'h04), "reset value");
+      expect_register(8'h0A, reset_value(8'h0A), "reset value");
+      random_code(code_pos, code_neg);
+      reg_write(1, code_pos);
+      reg_write(2, code_neg);
+
+      // The delimiter time-out of 64 symbols counts from a search that begins after a half of 64,
+      // so each frame starts near a fresh enable and its preamble of 100 symbols fills the first half.
+      foreach (starts[k]) begin
+        planned = now_index() + 1500;
+        frame = make_frame(planned + starts[k], 100, model.data_symbols);
+        receive_from_enable(frame, planned, $sformatf("reset values, start %s", signed_text(starts[k])), 1, rx);
+      end
+
+      // weak first path ahead of the bench's channel, at 9.9 dB and at -14 dB to the noise
+      planned = now_index() + 1500;
+      frame = make_frame(planned, 100, model.data_symbols);
+      delay = frame.tap_delay[0];
+      later = random.range(6, 24);
+      replace_paths(frame, '{delay, delay + later, delay + later + random.range(3, 5)}, '{1.1, 2.7, 0.7});
+      receive_from_enable(frame, planned, $sformatf("reset values, first path of 1.1 %0d samples ahead", later), 1, rx);
+
+      // A first path at -14 dB is taken at three times the noise and passed over at six times in
+      // most frames, so ts is not judged and the bin taken is only noted.
+      planned = now_index() + 1500;
+      frame = make_frame(planned, 100, model.data_symbols);
+      delay = frame.tap_delay[0];
+      later = random.range(6, 24);
+      replace_paths(frame, '{delay, delay + later, delay + later + random.range(3, 5)}, '{0.07, 2.7, 0.7});
+      what = $sformatf("reset values, first path of 0.07 %0d samples ahead", later);
+      receive_from_enable(frame, planned, what, 0, rx);
+      if (rx != null && rx.half != null && rx.half.found)
+        note($sformatf("%s: fp_bin %0d, sent first path in bin %0d", what, rx.half.le.fp_bin, wrap_mod(frame.start + delay - rx.s0, SYMBOL_SAMPLES)));
+
+      // a second path one sample behind the first, which pulls the loop late
+      planned = now_index() + 1500;
+      frame = make_frame(planned, 100, model.data_symbols);
+      delay = frame.tap_delay[0];
+      replace_paths(frame, '{delay, delay + 1, delay + random.range(8, 13)}, '{2.7, 1.5, 0.7});
+      receive_from_enable(frame, planned, "reset values, second path one sample behind", 1, rx);
+      expect_quiet("defaults", 5000.0);
+    endtask
+
     function void finish_run();
       $display("tb_uwbrx: %0d checks, %0d failed, %0d cir dumps checked, %0d fills timed, %0d output packets, %0.1f us simulated", checks, failures, dumps_checked, fills_checked, decoder.good_packets, $realtime / 1000.0);
       if (failures == 0 && checks > 0) begin
@@ -2808,6 +2904,7 @@
       "timing": tb.run_timing();
       "resets": tb.run_resets();
       "config": tb.run_config();
+      "defaults": tb.run_defaults();
       default: tb.fail($sformatf("unknown test %s", test_name));
     endcase
     tb.finish_run();
--- a/tb/uwbrx_model.sv
+++ b/tb/uwbrx_model.sv
@@ -96,7 +96,7 @@
       code_neg = 0;
       acc_symbols = 64;
       peak_ratio = 48;
-      fp_ratio = 24;
+      fp_ratio = 48;
       noise_gap = 32;
       search_len = 8;
       peak_min = 256;
@@ -108,7 +108,7 @@
       tmpl_groups = 8;
       tmpl_pre = 4;
       scr_seed = 1;
-      dll_thresh = 64;
+      dll_thresh = 512;
     endfunction
 
     // register access
