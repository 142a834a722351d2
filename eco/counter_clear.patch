diff --git a/rtl/einj_csr.sv b/rtl/einj_csr.sv
index 8738046..f66359f 100644
--- a/rtl/einj_csr.sv
+++ b/rtl/einj_csr.sv
@@ -263,15 +263,9 @@ module einj_csr #(
       cfg_reversed_q <= 1'b0;
       bist_start <= 1'b0;
       refused_q <= 1'b0;
-      clear_flit_count <= 1'b0;
-      clear_inject_count <= 1'b0;
-      clear_align_error_count <= 1'b0;
     end else begin
       inj_start <= enable_rise;
       bist_start <= bist_write && !bist_refused;
-      clear_flit_count <= register_write && register_index == 4'h8;
-      clear_inject_count <= register_write && register_index == 4'h9;
-      clear_align_error_count <= register_write && register_index == 4'hA;
 
       if (enable_write && !enable_refused) begin
         inj_enable_q <= access_wdata_q[0];
@@ -291,6 +285,11 @@ module einj_csr #(
     end
   end
 
+  // a written counter clears at the write's action, as every register loads
+  assign clear_flit_count = register_write && register_index == 4'h8;
+  assign clear_inject_count = register_write && register_index == 4'h9;
+  assign clear_align_error_count = register_write && register_index == 4'hA;
+
   assign inj_enable = inj_enable_q;
 
   // a full log holds the scheduler while LOG_STOP is set; LOG_COUNT counts each
diff --git a/tb/einj_tb.sv b/tb/einj_tb.sv
index a41b7c6..638b809 100644
--- a/tb/einj_tb.sv
+++ b/tb/einj_tb.sv
@@ -153,6 +153,11 @@ module einj_tb;
   bit reg_checks_on = 1'b0;
   bit reg_reset_tolerance = 1'b0;
 
+  // core edge of the model's last increment of FLIT_COUNT, INJECT_COUNT and ALIGN_ERROR_COUNT, and whether
+  // the hypotheses ever disagreed on one
+  longint counted_edge [3] = '{-1, -1, -1};
+  bit counted_apart = 1'b0;
+
   // access in flight, and its request level as the core may still see it
   bit request_live = 1'b0;
   bit access_open = 1'b0;
@@ -278,6 +283,9 @@ module einj_tb;
     int count;
     bit reset_ends;
     longint now;
+    int unsigned counts [3];
+    bit [2:0] counted;
+    bit [2:0] first_counted;
     now = now_ps();
     reset_ends = core_in_reset && core_timed_second;
     core_in_reset = !core_timed_second;
@@ -321,8 +329,22 @@ module einj_tb;
         end
       end
     end
+    first_counted = '0;
     foreach (models[i]) begin
+      counts = '{models[i].flit_count, models[i].inject_count, models[i].align_count};
       models[i].step(core_in_reset, rx_valid, rx_flit_start, rx_data);
+      counted = {models[i].align_count != counts[2], models[i].inject_count != counts[1],
+                 models[i].flit_count != counts[0]};
+      if (i == 0) begin
+        first_counted = counted;
+      end else if (counted != first_counted && !core_in_reset) begin
+        counted_apart = 1'b1;
+      end
+    end
+    for (int c = 0; c < 3; c++) begin
+      if (first_counted[c] && !core_in_reset) begin
+        counted_edge[c] = core_edges;
+      end
     end
 
     // a write loads its register at the action edge, so the logic sees it from the next edge on
@@ -539,6 +561,7 @@ module einj_tb;
   logic [31:0] expected_rdata = '0;
   bit request_at_reset_end = 1'b0;
   bit hold_random = 1'b1;
+  string read_note = "";
   bit hold_through_reset = 1'b0;
   int hold_cycles = 0;
   int wait_cycles = 0;
@@ -626,8 +649,8 @@ module einj_tb;
       if (!first_set) begin
         fail($sformatf("access to %h acknowledged while the core was in reset", access_address));
       end
-      fail($sformatf("read of %h gave %h, expected %h (ignoring %h, %0d hypotheses)", access_address,
-                     rdata, first_expected, first_ignore, models.size()));
+      fail($sformatf("read of %h gave %h, expected %h (ignoring %h, %0d hypotheses)%s", access_address,
+                     rdata, first_expected, first_ignore, models.size(), read_note));
     end
     foreach (survivors[i]) begin
       survivors[i].landed = 1'b0;
@@ -1292,17 +1315,20 @@ module einj_tb;
   endtask
 
   // One low phase of reg_clk is stretched, never shortened, so that the reg_clk edge sampling csr_req falls
-  // midway between core edges target - 3 and target - 2. The read's action then lands at edge target.
-  task automatic read_at_edge(logic [15:0] address, longint target, output logic [31:0] data);
+  // midway between core edges target - 3 and target - 2. The access's action then lands at edge target.
+  task automatic access_at_edge(bit write, logic [15:0] address, logic [31:0] wdata, longint target,
+                                output logic [31:0] data);
     longint sample_ps;
     longint stretch;
+    string kind;
+    kind = write ? "write" : "read";
     wait (!request_pending);
     forever begin
       @(posedge reg_clk);
       sample_ps = 2 * (target - ACTION_EDGES) * core_half_ps + 1;
       stretch = sample_ps - (now_ps() + REG_PERIOD_PS);
       if (stretch < 0) begin
-        fail($sformatf("too late to place a read at core edge %0d", target));
+        fail($sformatf("too late to place a %s at core edge %0d", kind, target));
       end
       if (stretch < REG_PERIOD_PS) begin
         break;
@@ -1310,15 +1336,24 @@ module einj_tb;
     end
     reg_stretch_ps = int'(stretch);
     if (trace) begin
-      $display("%0t read of %h placed at core edge %0d, reg_clk stretched by %0d ps", $realtime, address, target,
-               stretch);
+      $display("%0t %s of %h placed at core edge %0d, reg_clk stretched by %0d ps", $realtime, kind, address,
+               target, stretch);
+    end
+    if (write) begin
+      write_register(address, wdata);
+      data = '0;
+    end else begin
+      read_register(address, data);
     end
-    read_register(address, data);
     if (last_action_edge != target) begin
-      fail($sformatf("read of %h placed at core edge %0d landed at %0d", address, target, last_action_edge));
+      fail($sformatf("%s of %h placed at core edge %0d landed at %0d", kind, address, target, last_action_edge));
     end
   endtask
 
+  task automatic read_at_edge(logic [15:0] address, longint target, output logic [31:0] data);
+    access_at_edge(1'b0, address, '0, target, data);
+  endtask
+
   function automatic longint bist_start_edge();
     foreach (models[i]) begin
       if (models[i].bist_state != 1 || models[i].bist_age != models[0].bist_age) begin
@@ -1459,6 +1494,78 @@ module einj_tb;
     expect_register(ADDR_BIST_RESULT, {22'b0, memory.failing});
   endtask
 
+  // counters by number: 0 FLIT_COUNT, 1 INJECT_COUNT, 2 ALIGN_ERROR_COUNT
+  function automatic logic [15:0] counter_address(int counter);
+    return (counter == 0) ? ADDR_FLIT_COUNT : (counter == 1) ? ADDR_INJECT_COUNT : ADDR_ALIGN_ERROR_COUNT;
+  endfunction
+
+  function automatic string counter_name(int counter);
+    return (counter == 0) ? "FLIT_COUNT" : (counter == 1) ? "INJECT_COUNT" : "ALIGN_ERROR_COUNT";
+  endfunction
+
+  // one increment: a flit at x16, or a beat outside a flit; returns its beats
+  function automatic int queue_increment(int counter);
+    if (counter == 2) begin
+      stimulus.rx_queue.push_back('{valid: 1'b1, start: 1'b0, data: random_lanes()});
+      return 1;
+    end
+    stimulus.queue_flit(stimulus.make_flit(8'($urandom)), 2'b00);
+    return 2;
+  endfunction
+
+  task automatic expect_counter(int counter, logic [31:0] value, string placement);
+    logic [31:0] data;
+    read_note = {", ", placement};
+    read_register(counter_address(counter), data);
+    read_note = "";
+    if (data !== value) begin
+      fail($sformatf("%s reads %h, the test expects %h (%s)", counter_name(counter), data, value, placement));
+    end
+  endtask
+
+  // A counter write whose action is one edge before an increment, which must then count, or at the edge of the
+  // increment, where the clear wins. Beats queued at a known edge are sampled one per edge from the next, and
+  // the model's increment edge must be the planned one, so that the case cannot drift off its edge.
+  localparam int CLEAR_LEAD = 40;
+  int clears_placed = 0;
+
+  task automatic clear_at_increment(int counter, bit same_edge);
+    longint first;
+    longint action;
+    longint counted;
+    int beats;
+    int gap;
+    logic [31:0] data;
+    string placement;
+    wait (stimulus.rx_queue.size() == 0);
+    @(posedge core_clk);
+    first = edge_at(now_ps()) + 1;
+    action = first + CLEAR_LEAD;
+    counted = same_edge ? action : action + 1;
+    beats = queue_increment(counter);
+
+    // INJECT_COUNT counts an edge after the flit's last beat
+    gap = int'(counted - (counter == 1) - first) - 2 * beats + 1;
+    stimulus.queue_idle(gap, 1'b0);
+    void'(queue_increment(counter));
+    counted_apart = 1'b0;
+    placement = $sformatf("%s written at core edge %0d, %s its increment at %0d", counter_name(counter), action,
+                          same_edge ? "the edge of" : "the edge before", counted);
+    access_at_edge(1'b1, counter_address(counter), $urandom, action, data);
+    drain();
+    if (counted_apart || counted_edge[counter] != counted) begin
+      fail($sformatf("%s increment placed at core edge %0d counted at %0d%s", counter_name(counter), counted,
+                     counted_edge[counter], counted_apart ? " by some hypotheses" : ""));
+    end
+    expect_counter(counter, same_edge ? 0 : 1, placement);
+    if (same_edge) begin
+      void'(queue_increment(counter));
+      drain();
+      expect_counter(counter, 1, {placement, ", then one more increment"});
+    end
+    clears_placed++;
+  endtask
+
   // requests that meet on one register or resource
   task automatic test_registers();
     logic [15:0] unmapped [$];
@@ -1533,8 +1640,20 @@ module einj_tb;
                       w == 2 ? 32'hD2D2D2D2 : 32'hF3F3F3F3);
     end
 
-    // counter clears against increments
+    // counter clears placed at single increments, with every flit injected
     set_link(2'b00);
+    write_mask(14, mask_with_check_ones(sparse_mask()));
+    write_program(0, program_entry(14, 3, 0, 0, 0));
+    write_program(1, program_entry(14, 0, 0, 0, 0));
+    set_enable(1'b1);
+    for (int counter = 0; counter < 3; counter++) begin
+      clear_at_increment(counter, 1'b0);
+      clear_at_increment(counter, 1'b1);
+    end
+    set_enable(1'b0);
+    $display("counter clears: %0d writes placed at or one edge before an increment", clears_placed);
+
+    // counter clears against increments
     traffic_types = '{};
     start_traffic(2'b00, 30);
     for (int k = 0; k < 4; k++) begin
diff --git a/tb/pending b/tb/pending
index ac68a28..e69de29 100644
--- a/tb/pending
+++ b/tb/pending
@@ -1 +0,0 @@
-seeds:registers  A write to FLIT_COUNT, INJECT_COUNT or ALIGN_ERROR_COUNT clears the counter one core_clk edge after its action, because einj_csr registers the clear (clear_flit_count), so a flit completed on that edge is lost, while section Register port of the interface specification loads a written register at the action. Fails in Verilator at seeds 2 to 8 and 10 to 16 and in the simulator at all seeds but 6, 10 and 12, e.g. Verilator seed 2: BENCH FAIL registers: read of 0008 gave 0000002a, expected 0000002b (ignoring 00000000, 1 hypotheses) (time 4898.147 ns, core edge 5516)
