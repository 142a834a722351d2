diff --git a/tb/einj_tb.sv b/tb/einj_tb.sv
index 638b809..9ddd8b9 100644
--- a/tb/einj_tb.sv
+++ b/tb/einj_tb.sv
@@ -167,29 +167,28 @@ module einj_tb;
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
 
   repeat_verdict_t repeat_verdict = REPEAT_NONE;
 
-  // The core's action is the third core edge after the reg_clk edge that samples csr_req high, and every
-  // access is held to it while no reset meets the access. INJ_CTRL writes are the exception and may land
-  // anywhere up to the acknowledge, because which flits they meet is free in that window.
-  localparam int ACTION_EDGES = 3;
-  bit action_exact = 1'b0;
+  // The core takes an access at the third core edge after the reg_clk edge that samples csr_req high, and
+  // its action is the next edge, the fourth (Ports and registers, Register port). The take edge is counted
+  // here, and every access is held to it while no reset meets the access. INJ_CTRL writes are the exception
+  // and may land anywhere up to the acknowledge, because which flits they meet is free in that window.
+  localparam int TAKE_EDGES = 3;
+  bit take_exact = 1'b0;
+  bit write_due = 1'b0;
   bit request_sampled = 1'b0;
   longint request_edge = -1;
-  longint action_edge = -1;
-  longint last_action_edge = -1;
+  longint take_edge = -1;
+  longint last_take_edge = -1;
 
   // flit starts sampled at rx, by core edge, and the latency of each at tx
   localparam int LATENCY_LIMIT = 9;
@@ -228,13 +227,24 @@ module einj_tb;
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
@@ -242,29 +252,12 @@ module einj_tb;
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
 
@@ -282,35 +275,44 @@ module einj_tb;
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
+    // The core loads a write at its action, the edge after the take edge counted here, so the models
+    // perform it then.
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
-        action_exact = 1'b0;
+        take_exact = 1'b0;
       end
-      if (action_exact) begin
+      if (take_exact) begin
         if (request_edge < 0 && request_sampled) begin
           request_edge = core_edges;
-          action_edge = core_edges + ACTION_EDGES - 1;
+          take_edge = core_edges + TAKE_EDGES - 1;
         end
-        if (core_edges == action_edge) begin
-          last_action_edge = core_edges;
+        if (core_edges == take_edge) begin
+          last_take_edge = core_edges;
           if (trace) begin
-            $display("%0t core action of the access to %h at edge %0d", $realtime, access_address, core_edges);
+            $display("%0t core takes the access to %h at edge %0d", $realtime, access_address, core_edges);
           end
           if (!access_write) begin
             perform_in_place();
@@ -347,19 +349,17 @@ module einj_tb;
       end
     end
 
-    // a write loads its register at the action edge, so the logic sees it from the next edge on
-    if (action_exact && access_write && core_edges == action_edge) begin
-      perform_in_place();
+    if (take_exact && access_write && core_edges == take_edge) begin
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
 
@@ -561,6 +561,7 @@ module einj_tb;
   logic [31:0] expected_rdata = '0;
   bit request_at_reset_end = 1'b0;
   bit hold_random = 1'b1;
+  int hold_fixed = 0;
   string read_note = "";
   bit hold_through_reset = 1'b0;
   int hold_cycles = 0;
@@ -574,12 +575,11 @@ module einj_tb;
     access_core = !is_port_address(request_address);
     access_abandoned = 1'b0;
     ack_risen = 1'b0;
-    repeat_deadline_armed = 1'b0;
-    action_exact = !port_reset_near() && !core_in_reset && core_rst_n &&
+    take_exact = !port_reset_near() && !core_in_reset && core_rst_n &&
                    !(request_write && request_address == ADDR_INJ_CTRL);
     request_sampled = 1'b0;
     request_edge = -1;
-    action_edge = -1;
+    take_edge = -1;
     if (access_core) begin
       foreach (models[i]) begin
         models[i].pending = 1'b1;
@@ -601,7 +601,6 @@ module einj_tb;
     request_live = 1'b0;
     access_open = 1'b0;
     access_abandoned = 1'b0;
-    repeat_deadline_armed = 1'b0;
     drop_duplicates();
   endfunction
 
@@ -623,8 +622,9 @@ module einj_tb;
       end
       return;
     end
-    if (action_exact && (action_edge < 0 || last_action_edge != action_edge)) begin
-      fail($sformatf("csr_ack for %h rose before the core's action at edge %0d", access_address, action_edge));
+    if (take_exact && (take_edge < 0 || last_take_edge != take_edge)) begin
+      fail($sformatf("csr_ack for %h rose before the core took the access at edge %0d", access_address,
+                     take_edge));
     end
     foreach (models[i]) begin
       if (models[i].pending && !models[i].optional) begin
@@ -742,13 +742,12 @@ module einj_tb;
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
@@ -896,6 +895,28 @@ module einj_tb;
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
@@ -1315,7 +1336,8 @@ module einj_tb;
   endtask
 
   // One low phase of reg_clk is stretched, never shortened, so that the reg_clk edge sampling csr_req falls
-  // midway between core edges target - 3 and target - 2. The access's action then lands at edge target.
+  // midway between core edges target - 3 and target - 2. The core then takes the access at edge target, and
+  // its action is the edge after.
   task automatic access_at_edge(bit write, logic [15:0] address, logic [31:0] wdata, longint target,
                                 output logic [31:0] data);
     longint sample_ps;
@@ -1325,7 +1347,7 @@ module einj_tb;
     wait (!request_pending);
     forever begin
       @(posedge reg_clk);
-      sample_ps = 2 * (target - ACTION_EDGES) * core_half_ps + 1;
+      sample_ps = 2 * (target - TAKE_EDGES) * core_half_ps + 1;
       stretch = sample_ps - (now_ps() + REG_PERIOD_PS);
       if (stretch < 0) begin
         fail($sformatf("too late to place a %s at core edge %0d", kind, target));
@@ -1345,8 +1367,8 @@ module einj_tb;
     end else begin
       read_register(address, data);
     end
-    if (last_action_edge != target) begin
-      fail($sformatf("%s of %h placed at core edge %0d landed at %0d", kind, address, target, last_action_edge));
+    if (last_take_edge != target) begin
+      fail($sformatf("%s of %h placed at core edge %0d landed at %0d", kind, address, target, last_take_edge));
     end
   endtask
 
@@ -1524,14 +1546,16 @@ module einj_tb;
   endtask
 
   // A counter write whose action is one edge before an increment, which must then count, or at the edge of the
-  // increment, where the clear wins. Beats queued at a known edge are sampled one per edge from the next, and
-  // the model's increment edge must be the planned one, so that the case cannot drift off its edge.
+  // increment, where the clear wins. The core takes the write at edge taken and its action is the edge after;
+  // the model counts each increment one edge before the counter changes, so the action meets the increment
+  // that the model counts at edge taken. Beats queued at a known edge are sampled one per edge from the next,
+  // and the model's increment edge must be the planned one, so that the case cannot drift off its edge.
   localparam int CLEAR_LEAD = 40;
   int clears_placed = 0;
 
   task automatic clear_at_increment(int counter, bit same_edge);
     longint first;
-    longint action;
+    longint taken;
     longint counted;
     int beats;
     int gap;
@@ -1540,8 +1564,8 @@ module einj_tb;
     wait (stimulus.rx_queue.size() == 0);
     @(posedge core_clk);
     first = edge_at(now_ps()) + 1;
-    action = first + CLEAR_LEAD;
-    counted = same_edge ? action : action + 1;
+    taken = first + CLEAR_LEAD;
+    counted = same_edge ? taken : taken + 1;
     beats = queue_increment(counter);
 
     // INJECT_COUNT counts an edge after the flit's last beat
@@ -1549,9 +1573,10 @@ module einj_tb;
     stimulus.queue_idle(gap, 1'b0);
     void'(queue_increment(counter));
     counted_apart = 1'b0;
-    placement = $sformatf("%s written at core edge %0d, %s its increment at %0d", counter_name(counter), action,
-                          same_edge ? "the edge of" : "the edge before", counted);
-    access_at_edge(1'b1, counter_address(counter), $urandom, action, data);
+    placement = $sformatf(
+        "%s write taken at core edge %0d, its action %s the increment that the model counts at %0d",
+        counter_name(counter), taken, same_edge ? "at the edge of" : "one edge before", counted);
+    access_at_edge(1'b1, counter_address(counter), $urandom, taken, data);
     drain();
     if (counted_apart || counted_edge[counter] != counted) begin
       fail($sformatf("%s increment placed at core edge %0d counted at %0d%s", counter_name(counter), counted,
@@ -1624,7 +1649,7 @@ module einj_tb;
     set_enable(1'b0);
     write_register(mask_address(12, 0, 1, 3), 32'hE3E3E3E3);
     write_register(mask_address(12, 0, 1, 0), 32'hF0F0F0F0);
-    pulse_core_reset(6, 100);
+    pulse_core_reset(core_reset_cycles() + 2, 100);
     reg_cycles(1);
     pulse_reg_reset(5, 300);
     wait_reg_reset_over();
@@ -1744,8 +1769,7 @@ module einj_tb;
     hold_rx_for_reset();
     core_cycles(3);
     background_access(1'b1, ADDR_LINK_CFG, 32'h2);
-    core_cycles($urandom_range(1, 12));
-    core_reset_pin(1'b1);
+    release_core_reset($urandom_range(0, 8));
     wait (!request_pending);
     expect_register(ADDR_INJ_CTRL, 32'h0);
     expect_register(ADDR_LINK_CFG, 32'h2);
@@ -1853,11 +1877,11 @@ module einj_tb;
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
@@ -1891,46 +1915,71 @@ module einj_tb;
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
@@ -2201,10 +2250,10 @@ module einj_tb;
         wait (watch_first_start >= 0);
         last_beat = watch_first_start + 2 * 255 + 1;
         rise = last_reg_rise_ps + 2 * REG_PERIOD_PS;
-        while (edge_at(rise) + ACTION_EDGES < last_beat + offset) begin
+        while (edge_at(rise) + TAKE_EDGES < last_beat + offset) begin
           rise += REG_PERIOD_PS;
         end
-        gap = int'(edge_at(rise) + ACTION_EDGES - last_beat - offset);
+        gap = int'(edge_at(rise) + TAKE_EDGES - last_beat - offset);
         stimulus.queue_idle(gap, 1'b0);
         add_flits(256 + SWEEP_TAIL - SWEEP_LEAD, 2'b00);
         last_beat += gap;
@@ -2296,8 +2345,7 @@ module einj_tb;
       csr_access(1'b0, ADDR_INJ_CTRL, '0, waited_data, waited_completed);
     join_none
     wait (request_pending);
-    core_cycles($urandom_range(4, 12));
-    core_reset_pin(1'b1);
+    release_core_reset($urandom_range(0, 8));
     wait (!request_pending);
     if (!waited_completed || waited_data !== 32'h0) begin
       fail($sformatf("INJ_CTRL read %h after the core reset", waited_data));
@@ -2478,7 +2526,9 @@ module einj_tb;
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
