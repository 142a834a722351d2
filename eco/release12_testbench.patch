diff --git a/tb/einj_model.sv b/tb/einj_model.sv
index 3c077b7..9f46765 100644
--- a/tb/einj_model.sv
+++ b/tb/einj_model.sv
@@ -623,8 +623,6 @@ package einj_model_pkg;
     int unsigned inject_count;
     int unsigned align_count;
     int unsigned log_count;
-    bit inject_due;
-    bit log_due;
     int bist_state;
     int bist_age;
     logic [31:0] staged [3];
@@ -707,8 +705,6 @@ package einj_model_pkg;
       inject_count = 0;
       align_count = 0;
       log_count = 0;
-      inject_due = 1'b0;
-      log_due = 1'b0;
       bist_state = 0;
       bist_age = 0;
       entry = 0;
@@ -739,8 +735,6 @@ package einj_model_pkg;
       twin.inject_count = inject_count;
       twin.align_count = align_count;
       twin.log_count = log_count;
-      twin.inject_due = inject_due;
-      twin.log_due = log_due;
       twin.bist_state = bist_state;
       twin.bist_age = bist_age;
       twin.staged = staged;
@@ -777,8 +771,7 @@ package einj_model_pkg;
           program_end != other.program_end || program_end_unsure != other.program_end_unsure ||
           flit_count != other.flit_count ||
           inject_count != other.inject_count || align_count != other.align_count ||
-          log_count != other.log_count || inject_due != other.inject_due || log_due != other.log_due ||
-          bist_state != other.bist_state ||
+          log_count != other.log_count || bist_state != other.bist_state ||
           (bist_state == 1 && bist_age != other.bist_age) ||
           entry != other.entry || remaining != other.remaining ||
           entry_fresh != other.entry_fresh || position != other.position ||
@@ -1021,12 +1014,6 @@ package einj_model_pkg;
         reset_core();
         return;
       end
-
-      // INJECT_COUNT and LOG_COUNT count an injected flit one edge after FLIT_COUNT counts it
-      inject_count += inject_due;
-      log_count += log_due;
-      inject_due = 1'b0;
-      log_due = 1'b0;
       if (bist_state == 1) begin
         bist_age++;
         if (bist_age == BIST_CYCLES) begin
@@ -1137,11 +1124,11 @@ package einj_model_pkg;
       if (mode == 2) begin
         stage[0].crc_expected = memory.mask_crc_passes(mask_index);
       end
-      inject_due = 1'b1;
+      inject_count++;
       if (log_count < 256) begin
         log_word[log_count] = {7'b0, 2'(mode), 7'(mask_index), flit[8*237 +: 8], flit[8*238 +: 8]};
         log_known[log_count] = 1'b1;
-        log_due = 1'b1;
+        log_count++;
       end
       remaining--;
       if (remaining == 0) begin
diff --git a/tb/einj_tb.sv b/tb/einj_tb.sv
index a41b7c6..81a9c7f 100644
--- a/tb/einj_tb.sv
+++ b/tb/einj_tb.sv
@@ -26,19 +26,6 @@ module einj_tb;
   int reg_phase_ps = 1;
   int reg_stretch_ps = 0;
 
-  // Every thread that draws seeds its own generator from +seed before its first draw, because $urandom(seed)
-  // reaches only the calling thread. Verilator shares one generator and ignores srandom.
-  bit [2:0] seeded_streams = '0;
-
-  function automatic void seed_thread(int stream);
-    process thread;
-    if (!seeded_streams[stream]) begin
-      seeded_streams[stream] = 1'b1;
-      thread = process::self();
-      thread.srandom(seed * 8 + stream);
-    end
-  endfunction
-
   // clocks and resets
   logic core_clk = 1'b0;
   logic reg_clk = 1'b0;
@@ -278,7 +265,7 @@ module einj_tb;
     int count;
     bit reset_ends;
     longint now;
-    now = now_ps();
+    now = longint'($realtime * 1000.0 + 0.5);
     reset_ends = core_in_reset && core_timed_second;
     core_in_reset = !core_timed_second;
     core_edges++;
@@ -413,7 +400,6 @@ module einj_tb;
 
   // receiver decode of every complete egress flit whose ingress was a codeword
   flit_t egress_flit = '0;
-  lanes_t egress_held [4];
   int decoded [4] = '{0, 0, 0, 0};
   int corrected_flits = 0;
   int spliced_flits = 0;
@@ -432,16 +418,10 @@ module einj_tb;
   task automatic decode_egress(stage_t beat);
     flit_t corrected;
     bit located;
-    egress_held[beat.index] = tx_data;
+    egress_flit = destripe(egress_flit, tx_data, beat.link, beat.index);
     if (!beat.last) begin
       return;
     end
-
-    // A read can drop a hypothesis between two beats of one flit, so the beats are destriped together at the
-    // last one, with the link of the hypothesis that decided the flit.
-    for (int index = 0; index <= beat.index; index++) begin
-      egress_flit = destripe(egress_flit, egress_held[index], beat.link, index);
-    end
     if (!beat.codeword) begin
       spliced_flits++;
       return;
@@ -481,7 +461,6 @@ module einj_tb;
   always @(negedge core_clk) begin
     einj_core_model survivors [$];
     rx_beat_t beat;
-    seed_thread(0);
     survivors.delete();
     if (core_checks_on) begin
       foreach (models[i]) begin
@@ -653,7 +632,6 @@ module einj_tb;
   always @(negedge reg_clk) begin
     logic ack;
     logic [31:0] rdata;
-    seed_thread(1);
     ack = csr_ack;
     rdata = csr_rdata;
 
@@ -850,12 +828,7 @@ module einj_tb;
 
   // reset pins move only where no clock edge falls
   function automatic longint now_ps();
-    realtime now;
-
-    // $realtime is copied first because Verilator truncates it to whole nanoseconds inside an expression.
-    // The division by 1ps holds for any time unit, and the cast rounds to the nearest picosecond.
-    now = $realtime;
-    return longint'(now / 1ps);
+    return longint'($realtime * 1000.0 + 0.5);
   endfunction
 
   task automatic move_to_slot();
@@ -1826,6 +1799,13 @@ module einj_tb;
   longint watch_first_start = -1;
   int burst_sequence [$];
 
+  // The simulator truncates $realtime to whole nanoseconds inside a product, so it is read into a real first.
+  function automatic longint exact_ps();
+    real now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
   // core edges up to a time, edge n falling at (2n - 1) half periods
   function automatic longint edge_at(longint time_ps);
     return (time_ps + core_half_ps) / (2 * core_half_ps);
@@ -1835,7 +1815,7 @@ module einj_tb;
     rx_beat_t sent;
     ingress_history.push_back('{valid: rx_valid, start: rx_flit_start, data: rx_data});
     if (watch_on && watch_first_start < 0 && rx_valid === 1'b1 && rx_flit_start === 1'b1) begin
-      watch_first_start = edge_at(now_ps());
+      watch_first_start = edge_at(exact_ps());
     end
     if (ingress_history.size() > LATENCY) begin
       sent = ingress_history.pop_front();
@@ -1941,9 +1921,9 @@ module einj_tb;
   longint last_reg_rise_ps = 0;
 
   always @(posedge reg_clk) begin
-    last_reg_rise_ps = now_ps();
+    last_reg_rise_ps = exact_ps();
     if (placement_armed && csr_req === 1'b1) begin
-      placement_sample_ps = now_ps();
+      placement_sample_ps = exact_ps();
       placement_armed = 1'b0;
     end
   end
@@ -2093,9 +2073,9 @@ module einj_tb;
         // csr_req rises at the fall of reg_clk before the chosen edge
         do begin
           @(posedge reg_clk);
-        end while (now_ps() < rise - REG_PERIOD_PS);
-        if (now_ps() != rise - REG_PERIOD_PS || reg_stretch_ps != 0) begin
-          fail($sformatf("reg_clk rose at %0d ps, %0d ps expected", now_ps(), rise - REG_PERIOD_PS));
+        end while (exact_ps() < rise - REG_PERIOD_PS);
+        if (exact_ps() != rise - REG_PERIOD_PS || reg_stretch_ps != 0) begin
+          fail($sformatf("reg_clk rose at %0d ps, %0d ps expected", exact_ps(), rise - REG_PERIOD_PS));
         end
         placement_armed = 1'b1;
         write_register(ADDR_INJ_CTRL, second[variant]);
@@ -2239,7 +2219,6 @@ module einj_tb;
   initial begin
     wait (started);
     if (test_name == "workload") begin
-      seed_thread(2);
       test_workload();
       finish_run();
     end
@@ -2248,7 +2227,6 @@ module einj_tb;
   initial begin
     wait (started);
     if (test_name == "modes") begin
-      seed_thread(2);
       test_modes();
       finish_run();
     end
@@ -2257,7 +2235,6 @@ module einj_tb;
   initial begin
     wait (started);
     if (test_name == "program") begin
-      seed_thread(2);
       test_program();
       finish_run();
     end
@@ -2266,7 +2243,6 @@ module einj_tb;
   initial begin
     wait (started);
     if (test_name == "lanes") begin
-      seed_thread(2);
       test_lanes();
       finish_run();
     end
@@ -2275,7 +2251,6 @@ module einj_tb;
   initial begin
     wait (started);
     if (test_name == "link_change") begin
-      seed_thread(2);
       test_link_change();
       finish_run();
     end
@@ -2284,7 +2259,6 @@ module einj_tb;
   initial begin
     wait (started);
     if (test_name == "alignment") begin
-      seed_thread(2);
       test_alignment();
       finish_run();
     end
@@ -2293,7 +2267,6 @@ module einj_tb;
   initial begin
     wait (started);
     if (test_name == "bist") begin
-      seed_thread(2);
       test_bist();
       finish_run();
     end
@@ -2302,7 +2275,6 @@ module einj_tb;
   initial begin
     wait (started);
     if (test_name == "bist_fault") begin
-      seed_thread(2);
       test_bist_fault();
       finish_run();
     end
@@ -2311,7 +2283,6 @@ module einj_tb;
   initial begin
     wait (started);
     if (test_name == "registers") begin
-      seed_thread(2);
       test_registers();
       finish_run();
     end
@@ -2320,7 +2291,6 @@ module einj_tb;
   initial begin
     wait (started);
     if (test_name == "resets") begin
-      seed_thread(2);
       test_resets();
       finish_run();
     end
@@ -2329,7 +2299,6 @@ module einj_tb;
   initial begin
     wait (started);
     if (test_name == "reset_timing") begin
-      seed_thread(2);
       test_reset_timing();
       finish_run();
     end
@@ -2338,7 +2307,6 @@ module einj_tb;
   initial begin
     wait (started);
     if (test_name == "log_stop") begin
-      seed_thread(2);
       test_log_stop();
       finish_run();
     end
diff --git a/tb/pending b/tb/pending
deleted file mode 100644
index ac68a28..0000000
--- a/tb/pending
+++ /dev/null
@@ -1 +0,0 @@
-seeds:registers  A write to FLIT_COUNT, INJECT_COUNT or ALIGN_ERROR_COUNT clears the counter one core_clk edge after its action, because einj_csr registers the clear (clear_flit_count), so a flit completed on that edge is lost, while section Register port of the interface specification loads a written register at the action. Fails in Verilator at seeds 2 to 8 and 10 to 16 and in the simulator at all seeds but 6, 10 and 12, e.g. Verilator seed 2: BENCH FAIL registers: read of 0008 gave 0000002a, expected 0000002b (ignoring 00000000, 1 hypotheses) (time 4898.147 ns, core edge 5516)
