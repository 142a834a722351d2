diff --git a/tb/einj_tb.sv b/tb/einj_tb.sv
index 638b809..a599966 100644
--- a/tb/einj_tb.sv
+++ b/tb/einj_tb.sv
@@ -167,15 +167,12 @@ module einj_tb;
   logic [31:0] access_data = '0;
   bit access_abandoned = 1'b0;
   bit ack_risen = 1'b0;
-  longint ack_rise_ps = 0;
-  bit repeat_deadline_armed = 1'b0;
-  longint repeat_deadline_ps = 0;
 
   // what the rule asked of the last access met by a core reset
   typedef enum int {
     REPEAT_NONE,
     REPEAT_ONCE,
-    REPEAT_EITHER,
+    REPEAT_OPEN,
     REPEAT_AGAIN
   } repeat_verdict_t;
 
@@ -186,6 +183,7 @@ module einj_tb;
   // anywhere up to the acknowledge, because which flits they meet is free in that window.
   localparam int ACTION_EDGES = 3;
   bit action_exact = 1'b0;
+  bit write_due = 1'b0;
   bit request_sampled = 1'b0;
   longint request_edge = -1;
   longint action_edge = -1;
@@ -228,13 +226,24 @@ module einj_tb;
     end
   endfunction
 
-  // An access performed before a core reset is performed again when its request still stands as the reset
-  // ends. csr_ack can trail the request level by a reg_clk cycle, so within one reg_clk cycle of the reset
-  // end either outcome is allowed, and a register reset near the access leaves it open as well.
-  function automatic void repeat_after_core_reset(longint now);
-    bit lenient;
-    lenient = access_abandoned || port_reset_near();
-    if (!lenient && ack_risen && now - ack_rise_ps >= REG_PERIOD_PS) begin
+  // An access met by a core reset is performed once if csr_ack rose for it before the reset ended, and
+  // again after the reset if it had not. A register reset near the access leaves the repeat open.
+  function automatic void repeat_after_core_reset();
+    if (access_abandoned || port_reset_near()) begin
+      foreach (models[i]) begin
+        if (!models[i].pending) begin
+          models[i].pending = 1'b1;
+          models[i].optional = 1'b1;
+        end
+      end
+      repeat_verdict = REPEAT_OPEN;
+      if (trace) begin
+        $display("%0t core reset ends with the access to %h open near a register reset: repeat allowed",
+                 $realtime, access_address);
+      end
+      return;
+    end
+    if (ack_risen) begin
       repeat_verdict = REPEAT_ONCE;
       if (trace) begin
         $display("%0t core reset ends after the acknowledge of %h: no repeat", $realtime, access_address);
@@ -242,29 +251,12 @@ module einj_tb;
       return;
     end
     foreach (models[i]) begin
-      if (!models[i].pending) begin
-        models[i].pending = 1'b1;
-        models[i].optional = 1'b1;
-      end
-    end
-    repeat_deadline_armed = !lenient && !ack_risen;
-    repeat_deadline_ps = now + REG_PERIOD_PS;
-    repeat_verdict = REPEAT_EITHER;
-    if (trace) begin
-      $display("%0t core reset ends with the access to %h open: repeat %s", $realtime, access_address,
-               repeat_deadline_armed ? "required unless csr_ack rises within a reg_clk cycle" : "allowed");
+      models[i].pending = 1'b1;
+      models[i].optional = 1'b0;
     end
-  endfunction
-
-  function automatic void require_repeat();
-    repeat_deadline_armed = 1'b0;
     repeat_verdict = REPEAT_AGAIN;
     if (trace) begin
-      $display("%0t no csr_ack for %h a reg_clk cycle after the core reset: repeat required", $realtime,
-               access_address);
-    end
-    foreach (models[i]) begin
-      models[i].optional = 1'b0;
+      $display("%0t core reset ends before the acknowledge of %h: repeat required", $realtime, access_address);
     end
   endfunction
 
@@ -282,22 +274,30 @@ module einj_tb;
     einj_core_model twin;
     int count;
     bit reset_ends;
-    longint now;
     int unsigned counts [3];
     bit [2:0] counted;
     bit [2:0] first_counted;
-    now = now_ps();
     reset_ends = core_in_reset && core_timed_second;
     core_in_reset = !core_timed_second;
     core_edges++;
     if (core_in_reset) begin
       start_edges.delete();
     end
+
+    // The core decodes a write at the edge after the action edge counted here, so the models take it then.
+    // A core reset that reaches the logic at that edge drops it, apart from a mask word for the staging
+    // register, which has no reset.
+    if (write_due) begin
+      write_due = 1'b0;
+      if (!core_in_reset || (access_address[15:13] == 3'b001 && access_address[1:0] != 2'd3)) begin
+        perform_in_place();
+      end else if (trace) begin
+        $display("%0t core reset drops the write to %h at its decode", $realtime, access_address);
+      end
+    end
     if (request_live && access_core) begin
       if (reset_ends) begin
-        repeat_after_core_reset(now);
-      end else if (repeat_deadline_armed && !ack_risen && now >= repeat_deadline_ps) begin
-        require_repeat();
+        repeat_after_core_reset();
       end
       if (core_in_reset || port_reset_near()) begin
         action_exact = 1'b0;
@@ -347,19 +347,17 @@ module einj_tb;
       end
     end
 
-    // a write loads its register at the action edge, so the logic sees it from the next edge on
     if (action_exact && access_write && core_edges == action_edge) begin
-      perform_in_place();
+      write_due = 1'b1;
     end
     check_trouble();
     drop_duplicates();
   end
 
-  // the deadline of a repeat counts from the reg_clk edge that raises csr_ack, not from the host seeing it
+  // the reg_clk edge that raises csr_ack, ahead of the host sampling it
   always @(posedge csr_ack) begin
-    if (request_live && access_core && !ack_risen) begin
+    if (request_live && access_core) begin
       ack_risen = 1'b1;
-      ack_rise_ps = now_ps();
     end
   end
 
@@ -561,6 +559,7 @@ module einj_tb;
   logic [31:0] expected_rdata = '0;
   bit request_at_reset_end = 1'b0;
   bit hold_random = 1'b1;
+  int hold_fixed = 0;
   string read_note = "";
   bit hold_through_reset = 1'b0;
   int hold_cycles = 0;
@@ -574,7 +573,6 @@ module einj_tb;
     access_core = !is_port_address(request_address);
     access_abandoned = 1'b0;
     ack_risen = 1'b0;
-    repeat_deadline_armed = 1'b0;
     action_exact = !port_reset_near() && !core_in_reset && core_rst_n &&
                    !(request_write && request_address == ADDR_INJ_CTRL);
     request_sampled = 1'b0;
@@ -601,7 +599,6 @@ module einj_tb;
     request_live = 1'b0;
     access_open = 1'b0;
     access_abandoned = 1'b0;
-    repeat_deadline_armed = 1'b0;
     drop_duplicates();
   endfunction
 
@@ -742,13 +739,12 @@ module einj_tb;
           if (trace) begin
             $display("%0t acknowledged, data %h, %0d hypotheses", $realtime, rdata, models.size());
           end
-          repeat_deadline_armed = 1'b0;
           resolve_access(rdata);
           expected_rdata = rdata;
           request_result = rdata;
           request_abandoned = 1'b0;
           accesses_done++;
-          hold_cycles = hold_random ? $urandom_range(2) : 0;
+          hold_cycles = hold_random ? $urandom_range(2) : hold_fixed;
           if (hold_cycles == 0) begin
             csr_req = 1'b0;
             wait_cycles = 0;
@@ -896,6 +892,28 @@ module einj_tb;
     core_rst_n = level;
   endtask
 
+  // the minimum length of a core reset, 4 reg_clk cycles, in whole core cycles of the run
+  function automatic int core_reset_cycles();
+    return (4 * REG_PERIOD_PS + 2 * core_half_ps - 1) / (2 * core_half_ps);
+  endfunction
+
+  longint core_fall_ps = 0;
+
+  always @(negedge core_rst_n) begin
+    core_fall_ps = now_ps();
+  end
+
+  // core_rst_n rises extra core cycles after it has been low for the minimum length
+  task automatic release_core_reset(int extra);
+    longint remaining_ps;
+    remaining_ps = core_fall_ps + core_reset_cycles() * 2 * core_half_ps - now_ps();
+    if (remaining_ps > 0) begin
+      #(remaining_ps * 1ps);
+    end
+    core_cycles(extra);
+    core_reset_pin(1'b1);
+  endtask
+
   task automatic reg_reset_pin(bit level);
     move_to_slot();
     if (!level) begin
@@ -1624,7 +1642,7 @@ module einj_tb;
     set_enable(1'b0);
     write_register(mask_address(12, 0, 1, 3), 32'hE3E3E3E3);
     write_register(mask_address(12, 0, 1, 0), 32'hF0F0F0F0);
-    pulse_core_reset(6, 100);
+    pulse_core_reset(core_reset_cycles() + 2, 100);
     reg_cycles(1);
     pulse_reg_reset(5, 300);
     wait_reg_reset_over();
@@ -1744,8 +1762,7 @@ module einj_tb;
     hold_rx_for_reset();
     core_cycles(3);
     background_access(1'b1, ADDR_LINK_CFG, 32'h2);
-    core_cycles($urandom_range(1, 12));
-    core_reset_pin(1'b1);
+    release_core_reset($urandom_range(0, 8));
     wait (!request_pending);
     expect_register(ADDR_INJ_CTRL, 32'h0);
     expect_register(ADDR_LINK_CFG, 32'h2);
@@ -1853,11 +1870,11 @@ module einj_tb;
       reg_cycles(offset);
       #(($urandom_range(7000)) * 1ps);
       case (kind)
-        0: pulse_core_reset(4, $urandom_range(100));
+        0: pulse_core_reset(core_reset_cycles(), $urandom_range(100));
         1: pulse_reg_reset(4, $urandom_range(100));
         default: begin
           fork
-            pulse_core_reset(4, $urandom_range(100));
+            pulse_core_reset(core_reset_cycles(), $urandom_range(100));
             begin
               #(($urandom_range(3000)) * 1ps);
               pulse_reg_reset(4, $urandom_range(100));
@@ -1891,46 +1908,71 @@ module einj_tb;
     sweep_repeat();
   endtask
 
-  // A LINK_CFG write met by a core reset of minimum length in each core cycle from the rise of csr_req to
-  // the fall of csr_ack. The reset clears LINK_CFG, so the read after it shows whether the write was
-  // performed again.
+  // A LINK_CFG access met by a core reset of minimum length in each core cycle from the rise of csr_req to
+  // the fall of csr_ack, in three passes: a write, the same write with csr_req held for 6 reg_clk cycles
+  // after csr_ack, so that the request still stands when a reset that began before csr_ack ends, and a read
+  // of LINK_CFG = 3. The reset clears LINK_CFG, so the read after a write, or the read itself, shows
+  // whether the access was performed again.
   task automatic sweep_repeat();
     logic [31:0] data;
-    int verdicts [4];
-    int repeats_seen;
+    int once [3];
+    int again [3];
+    int closed;
+    bit reading;
     string summary;
-    verdicts = '{0, 0, 0, 0};
-    repeats_seen = 0;
+    once = '{0, 0, 0};
+    again = '{0, 0, 0};
+    closed = 0;
     hold_random = 1'b0;
     set_enable(1'b0);
-    for (int offset = 0; offset < 200; offset++) begin
-      set_link(2'b00);
-      repeat_verdict = REPEAT_NONE;
-      background_access(1'b1, ADDR_LINK_CFG, 32'h2);
-      wait (csr_req === 1'b1);
-      #((offset * 2 * core_half_ps) * 1ps);
-      if (!request_pending) begin
-        break;
-      end
-      pulse_core_reset(4, 0);
-      wait (!request_pending);
-      wait_core_reset_over();
-      read_register(ADDR_LINK_CFG, data);
-      verdicts[repeat_verdict]++;
-      if (repeat_verdict == REPEAT_EITHER && data == 32'h2) begin
-        repeats_seen++;
-      end
-      if (trace) begin
-        $display("%0t reset %0d cycles after csr_req: %s, LINK_CFG %h", $realtime, offset,
-                 repeat_verdict.name(), data);
+    for (int pass = 0; pass < 3; pass++) begin
+      reading = pass == 2;
+      hold_fixed = pass == 1 ? 6 : 0;
+      for (int offset = 0; offset < 200; offset++) begin
+        set_link(reading ? 2'b11 : 2'b00);
+        repeat_verdict = REPEAT_NONE;
+        read_note = reading ? $sformatf(", a core reset fell %0d core cycles after csr_req", offset) : "";
+        background_access(!reading, ADDR_LINK_CFG, reading ? 32'h0 : 32'h2);
+        wait (csr_req === 1'b1);
+        #((offset * 2 * core_half_ps) * 1ps);
+        if (!request_pending || (pass == 1 && csr_ack === 1'b1)) begin
+          wait (!request_pending);
+          break;
+        end
+        pulse_core_reset(core_reset_cycles(), 0);
+        wait (!request_pending);
+        wait_core_reset_over();
+        data = request_result;
+
+        // an access released at once that closed while the core was in reset had its csr_ack before the
+        // reset ended, and the held pass counts only requests that stand at the end of the reset
+        if (repeat_verdict == REPEAT_NONE && pass != 1) begin
+          repeat_verdict = REPEAT_ONCE;
+          closed += pass == 0;
+        end
+        if (!reading) begin
+          case (repeat_verdict)
+            REPEAT_ONCE: read_note = ", the write's csr_ack rose before the core reset ended, so it is performed once";
+            REPEAT_AGAIN: read_note = ", the core reset ended before the write's csr_ack rose, so it is performed again";
+            default: read_note = "";
+          endcase
+          read_register(ADDR_LINK_CFG, data);
+        end
+        read_note = "";
+        once[pass] += repeat_verdict == REPEAT_ONCE;
+        again[pass] += repeat_verdict == REPEAT_AGAIN;
+        if (trace) begin
+          $display("%0t %s reset %0d cycles after csr_req: %s, LINK_CFG %h", $realtime,
+                   pass == 0 ? "write" : pass == 1 ? "held write" : "read", offset, repeat_verdict.name(), data);
+        end
       end
     end
     hold_random = 1'b1;
-    summary = $sformatf("%0d once, %0d again, %0d either (%0d of them repeated), %0d closed before the reset ended",
-                        verdicts[REPEAT_ONCE], verdicts[REPEAT_AGAIN], verdicts[REPEAT_EITHER], repeats_seen,
-                        verdicts[REPEAT_NONE]);
+    hold_fixed = 0;
+    summary = $sformatf("writes %0d once (%0d closed before the reset ended) and %0d again, held writes %0d once and %0d again, reads %0d once and %0d again",
+                        once[0], closed, again[0], once[1], again[1], once[2], again[2]);
     $display("repeat sweep: %s", summary);
-    if (verdicts[REPEAT_ONCE] == 0 || verdicts[REPEAT_AGAIN] == 0) begin
+    if (closed == 0 || again[0] == 0 || once[1] == 0 || again[1] == 0 || once[2] == 0 || again[2] == 0) begin
       fail($sformatf("the repeat sweep lacks a case that decides: %s", summary));
     end
   endtask
@@ -2296,8 +2338,7 @@ module einj_tb;
       csr_access(1'b0, ADDR_INJ_CTRL, '0, waited_data, waited_completed);
     join_none
     wait (request_pending);
-    core_cycles($urandom_range(4, 12));
-    core_reset_pin(1'b1);
+    release_core_reset($urandom_range(0, 8));
     wait (!request_pending);
     if (!waited_completed || waited_data !== 32'h0) begin
       fail($sformatf("INJ_CTRL read %h after the core reset", waited_data));
@@ -2478,7 +2519,9 @@ module einj_tb;
       fail($sformatf("unknown test %s", test_name));
     end
     void'($urandom(seed));
-    core_half_ps = int'(core_period_ns * 500.0);
+
+    // core_clk edges fall on even picoseconds and reg_clk edges on odd ones, so that no two coincide
+    core_half_ps = 2 * int'(core_period_ns * 250.0);
     reg_phase_ps = 1 + 2 * $urandom_range(1999);
     first_model = new(memory);
     models.push_back(first_model);
