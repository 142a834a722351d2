--- a/rtl/einj.sv
+++ b/rtl/einj.sv
@@ -27,7 +27,6 @@
   logic          reg_rst;
 
   logic          inj_enable;
-  logic          inj_run;
   logic          inj_start;
   logic          cfg_x8;
   logic          cfg_reversed;
@@ -148,7 +147,6 @@
     .core_clk                (core_clk),
     .core_rst                (rst),
     .inj_enable              (inj_enable),
-    .inj_run                 (inj_run),
     .inj_start               (inj_start),
     .cfg_x8                  (cfg_x8),
     .cfg_reversed            (cfg_reversed),
@@ -246,7 +244,7 @@
     .clk             (core_clk),
     .rst             (rst),
     .scan_en         (scan_en),
-    .inj_enable      (inj_run),
+    .inj_enable      (inj_enable),
     .inj_start       (inj_start),
     .decide          (decide),
     .flit_type       (flit_type),
--- a/rtl/einj_csr.sv
+++ b/rtl/einj_csr.sv
@@ -12,7 +12,6 @@
   input  logic         core_clk,
   input  logic         core_rst,
   output logic         inj_enable,
-  output logic         inj_run,
   output logic         inj_start,
   output logic         cfg_x8,
   output logic         cfg_reversed,
@@ -193,7 +192,6 @@
 
   // register read data
   logic        inj_enable_q;
-  logic        log_stop_q;
   logic        cfg_x8_q;
   logic        cfg_reversed_q;
   logic        refused_q;
@@ -203,7 +201,7 @@
     register_rdata = '0;
     if (register_page) begin
       case (register_index)
-        4'h1: register_rdata = {30'b0, log_stop_q, inj_enable_q};
+        4'h1: register_rdata = {31'b0, inj_enable_q};
         4'h2: register_rdata = {30'b0, cfg_reversed_q, cfg_x8_q};
         4'h4: register_rdata = {25'b0, log_full, program_end, refused_q, bist_fail, bist_done, bist_busy, inj_enable_q};
         4'h5: register_rdata = {22'b0, bist_result};
@@ -257,7 +255,6 @@
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
       inj_enable_q <= 1'b0;
-      log_stop_q <= 1'b0;
       inj_start <= 1'b0;
       cfg_x8_q <= 1'b0;
       cfg_reversed_q <= 1'b0;
@@ -275,7 +272,6 @@
 
       if (enable_write && !enable_refused) begin
         inj_enable_q <= access_wdata_q[0];
-        log_stop_q <= access_wdata_q[1];
       end
 
       if (link_write && !link_refused) begin
@@ -292,10 +288,6 @@
   end
 
   assign inj_enable = inj_enable_q;
-
-  // a full log holds the scheduler while LOG_STOP is set; LOG_COUNT counts each
-  // injection before the next flit can be decided, so no decision slips past
-  assign inj_run = inj_enable_q && !(log_stop_q && log_full);
   assign cfg_x8 = cfg_x8_q;
   assign cfg_reversed = cfg_reversed_q;
 
--- a/tb/einj_model.sv
+++ b/tb/einj_model.sv
@@ -614,7 +614,6 @@
 
     // registers
     bit enable;
-    bit log_stop;
     logic [1:0] link;
     bit refused;
     bit program_end;
@@ -623,8 +622,6 @@
     int unsigned inject_count;
     int unsigned align_count;
     int unsigned log_count;
-    bit inject_due;
-    bit log_due;
     int bist_state;
     int bist_age;
     logic [31:0] staged [3];
@@ -698,7 +695,6 @@
         forget_small_memories();
       end
       enable = 1'b0;
-      log_stop = 1'b0;
       link = 2'b00;
       refused = 1'b0;
       program_end = 1'b0;
@@ -707,8 +703,6 @@
       inject_count = 0;
       align_count = 0;
       log_count = 0;
-      inject_due = 1'b0;
-      log_due = 1'b0;
       bist_state = 0;
       bist_age = 0;
       entry = 0;
@@ -730,7 +724,6 @@
       einj_core_model twin;
       twin = new(memory);
       twin.enable = enable;
-      twin.log_stop = log_stop;
       twin.link = link;
       twin.refused = refused;
       twin.program_end = program_end;
@@ -739,8 +732,6 @@
       twin.inject_count = inject_count;
       twin.align_count = align_count;
       twin.log_count = log_count;
-      twin.inject_due = inject_due;
-      twin.log_due = log_due;
       twin.bist_state = bist_state;
       twin.bist_age = bist_age;
       twin.staged = staged;
@@ -777,8 +768,7 @@
           program_end != other.program_end || program_end_unsure != other.program_end_unsure ||
           flit_count != other.flit_count ||
           inject_count != other.inject_count || align_count != other.align_count ||
-          log_count != other.log_count || inject_due != other.inject_due || log_due != other.log_due ||
-          bist_state != other.bist_state ||
+          log_count != other.log_count || bist_state != other.bist_state ||
           (bist_state == 1 && bist_age != other.bist_age) ||
           entry != other.entry || remaining != other.remaining ||
           entry_fresh != other.entry_fresh || position != other.position ||
@@ -788,9 +778,6 @@
           landed_ignore != other.landed_ignore) begin
         return 1'b0;
       end
-      if (log_stop != other.log_stop) begin
-        return 1'b0;
-      end
       for (int w = 0; w < 3; w++) begin
         if (staged[w] != other.staged[w] || staged_known[w] != other.staged_known[w]) begin
           return 1'b0;
@@ -893,7 +880,7 @@
         return bank_data[32*word +: 32];
       end
       case (address)
-        ADDR_INJ_CTRL: return {30'b0, log_stop, enable};
+        ADDR_INJ_CTRL: return {31'b0, enable};
         ADDR_LINK_CFG: return {30'b0, link};
         ADDR_STATUS: begin
           landed_ignore[STATUS_PROGRAM_END] = program_end_unsure;
@@ -975,9 +962,6 @@
           end else if (!data[0]) begin
             enable = 1'b0;
           end
-          if (!(data[0] && bist_busy())) begin
-            log_stop = data[1];
-          end
         end
         ADDR_LINK_CFG: begin
           if (enable) begin
@@ -1021,12 +1005,6 @@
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
@@ -1111,11 +1089,6 @@
         program_end = 1'b1;
         return;
       end
-
-      // held by a full log, as a flit that does not match
-      if (log_stop && log_count == 256) begin
-        return;
-      end
       if (entry_fresh) begin
         remaining = (word[15:9] == 0) ? 128 : word[15:9];
         entry_fresh = 1'b0;
@@ -1137,11 +1110,11 @@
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
--- a/tb/einj_tb.sv
+++ b/tb/einj_tb.sv
@@ -26,19 +26,6 @@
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
@@ -278,7 +265,7 @@
     int count;
     bit reset_ends;
     longint now;
-    now = now_ps();
+    now = longint'($realtime * 1000.0 + 0.5);
     reset_ends = core_in_reset && core_timed_second;
     core_in_reset = !core_timed_second;
     core_edges++;
@@ -413,7 +400,6 @@
 
   // receiver decode of every complete egress flit whose ingress was a codeword
   flit_t egress_flit = '0;
-  lanes_t egress_held [4];
   int decoded [4] = '{0, 0, 0, 0};
   int corrected_flits = 0;
   int spliced_flits = 0;
@@ -432,16 +418,10 @@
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
@@ -481,7 +461,6 @@
   always @(negedge core_clk) begin
     einj_core_model survivors [$];
     rx_beat_t beat;
-    seed_thread(0);
     survivors.delete();
     if (core_checks_on) begin
       foreach (models[i]) begin
@@ -653,7 +632,6 @@
   always @(negedge reg_clk) begin
     logic ack;
     logic [31:0] rdata;
-    seed_thread(1);
     ack = csr_ack;
     rdata = csr_rdata;
 
@@ -850,12 +828,7 @@
 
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
@@ -1485,12 +1458,12 @@
     write_register(ADDR_LINK_CFG, 32'hFFFFFFFE);
     expect_register(ADDR_LINK_CFG, 32'h2);
     write_register(ADDR_INJ_CTRL, 32'hFFFFFFFE);
-    expect_register(ADDR_INJ_CTRL, 32'h2);
+    expect_register(ADDR_INJ_CTRL, 32'h0);
 
     // refusal, and its clear
     write_program(0, program_entry(0, 0, 0, 0, 0));
     write_register(ADDR_INJ_CTRL, 32'hFFFFFFFF);
-    expect_register(ADDR_INJ_CTRL, 32'h3);
+    expect_register(ADDR_INJ_CTRL, 32'h1);
     set_link(2'b01);
     expect_register(ADDR_LINK_CFG, 32'h2);
     expect_register(ADDR_STATUS, 32'h31);
@@ -1816,410 +1789,6 @@
     end
   endtask
 
-  // egress flits compared with their own ingress beats, apart from the model
-  bit watch_on = 1'b0;
-  logic [1:0] watch_link = 2'b00;
-  rx_beat_t ingress_history [$];
-  bit watch_changed [$];
-  int watch_beats = 0;
-  bit watch_flit_changed = 1'b0;
-  longint watch_first_start = -1;
-  int burst_sequence [$];
-
-  // core edges up to a time, edge n falling at (2n - 1) half periods
-  function automatic longint edge_at(longint time_ps);
-    return (time_ps + core_half_ps) / (2 * core_half_ps);
-  endfunction
-
-  always @(posedge core_clk) begin
-    rx_beat_t sent;
-    ingress_history.push_back('{valid: rx_valid, start: rx_flit_start, data: rx_data});
-    if (watch_on && watch_first_start < 0 && rx_valid === 1'b1 && rx_flit_start === 1'b1) begin
-      watch_first_start = edge_at(now_ps());
-    end
-    if (ingress_history.size() > LATENCY) begin
-      sent = ingress_history.pop_front();
-      if (watch_on && sent.valid) begin
-        if (sent.start) begin
-          watch_beats = 0;
-          watch_flit_changed = 1'b0;
-        end
-        watch_beats++;
-        if (((tx_data ^ sent.data) & used_lanes(watch_link)) != '0) begin
-          watch_flit_changed = 1'b1;
-        end
-        if (watch_beats == (watch_link[0] ? 4 : 2)) begin
-          watch_changed.push_back(watch_flit_changed);
-        end
-      end
-    end
-  end
-
-  // back-to-back matching flits, watched at egress
-  function automatic void add_flits(int flits, logic [1:0] link);
-    for (int i = 0; i < flits; i++) begin
-      burst_sequence.push_back(stimulus.sequence_number % 65536);
-      stimulus.queue_flit(stimulus.make_flit(8'($urandom)), link);
-    end
-  endfunction
-
-  task automatic queue_burst(int flits, logic [1:0] link);
-    watch_changed.delete();
-    burst_sequence.delete();
-    watch_link = link;
-    watch_first_start = -1;
-    watch_on = 1'b1;
-    add_flits(flits, link);
-  endtask
-
-  task automatic expect_changed(int flits, int injected, string run);
-    drain();
-    watch_on = 1'b0;
-    if (watch_changed.size() != flits) begin
-      fail($sformatf("%s: %0d flits seen at egress, %0d sent", run, watch_changed.size(), flits));
-    end
-    foreach (watch_changed[i]) begin
-      if (watch_changed[i] != (i < injected)) begin
-        fail($sformatf("%s: flit %0d of %0d %s at egress, the first %0d only must change", run, i, flits,
-                       watch_changed[i] ? "changed" : "unchanged", injected));
-      end
-    end
-  endtask
-
-  // 48 entries of one flit, then entries of 128, 120 and 3 flits, so 299 injections to the end
-  localparam int PLAN_SINGLES = 48;
-  localparam int PLAN_TOTAL = 299;
-  int plan_mask [$];
-  int plan_mode [$];
-  bit plan_loaded = 1'b0;
-
-  task automatic load_plan();
-    logic [31:0] entries [$];
-    int count;
-    if (plan_loaded) begin
-      return;
-    end
-    write_mask(20, mask_with_check_ones(random_flit()));
-    write_mask(21, mask_with_check_ones(sparse_mask()));
-    for (int e = 0; e < PLAN_SINGLES; e++) begin
-      entries.push_back(program_entry(20 + e % 2, 1 + e % 3, 1, 0, 0));
-    end
-    entries.push_back(program_entry(20, 3, 0, 0, 0));
-    entries.push_back(program_entry(21, 2, 120, 0, 0));
-    entries.push_back(program_entry(20, 1, 3, 0, 0));
-    entries.push_back(program_entry(21, 0, 0, 0, 0));
-    plan_mask.delete();
-    plan_mode.delete();
-    foreach (entries[e]) begin
-      write_program(e, entries[e]);
-      count = (entries[e][15:9] == 0) ? 128 : int'(entries[e][15:9]);
-      for (int i = 0; i < count && entries[e][8:7] != 2'd0; i++) begin
-        plan_mask.push_back(entries[e][6:0]);
-        plan_mode.push_back(entries[e][8:7]);
-      end
-    end
-    if (plan_mask.size() != PLAN_TOTAL) begin
-      fail($sformatf("the program holds %0d injections", plan_mask.size()));
-    end
-    plan_loaded = 1'b1;
-  endtask
-
-  // log entry i belongs to the i-th injection of the program
-  task automatic expect_log_entry(int index, int sequence_field);
-    logic [31:0] data;
-    logic [31:0] expected;
-    expected = {7'b0, 2'(plan_mode[index]), 7'(plan_mask[index]), 16'(sequence_field)};
-    read_register(ADDR_LOG + 16'(index), data);
-    if (data !== expected) begin
-      fail($sformatf("LOG[%0d] reads %h, the injected flit gives %h", index, data, expected));
-    end
-  endtask
-
-  // the reg_clk edge that samples a placed request
-  bit placement_armed = 1'b0;
-  longint placement_sample_ps = -1;
-  longint last_reg_rise_ps = 0;
-
-  always @(posedge reg_clk) begin
-    last_reg_rise_ps = now_ps();
-    if (placement_armed && csr_req === 1'b1) begin
-      placement_sample_ps = now_ps();
-      placement_armed = 1'b0;
-    end
-  end
-
-  // LOG_STOP kept across BIST, and a refused write leaves it
-  task automatic log_stop_bist();
-    start_traffic(2'b00, 20);
-    write_register(ADDR_INJ_CTRL, 32'h2);
-    expect_register(ADDR_INJ_CTRL, 32'h2);
-    write_register(ADDR_BIST_CTRL, 32'h1);
-    expect_bits(ADDR_STATUS, 32'h5F, 32'h02);
-    expect_register(ADDR_INJ_CTRL, 32'h2);
-    write_register(ADDR_INJ_CTRL, 32'h1);
-    expect_bits(ADDR_STATUS, 32'h5F, 32'h12);
-    expect_register(ADDR_INJ_CTRL, 32'h2);
-    write_register(ADDR_STATUS, 32'h10);
-    write_register(ADDR_INJ_CTRL, 32'h0);
-    expect_register(ADDR_INJ_CTRL, 32'h0);
-    write_register(ADDR_INJ_CTRL, 32'h3);
-    expect_bits(ADDR_STATUS, 32'h5F, 32'h12);
-    expect_register(ADDR_INJ_CTRL, 32'h0);
-    write_register(ADDR_STATUS, 32'h10);
-    write_register(ADDR_INJ_CTRL, 32'h2);
-    core_cycles(BIST_CYCLES);
-    expect_register(ADDR_INJ_CTRL, 32'h2);
-    expect_bits(ADDR_STATUS, 32'h5F, 32'h04);
-    stop_traffic();
-    expect_register(ADDR_INJECT_COUNT, 0);
-    plan_loaded = 1'b0;
-  endtask
-
-  // x16 back-to-back past a full log, then the held entry resumed without logging
-  task automatic log_stop_x16();
-    int logged [$];
-    load_plan();
-    set_enable(1'b0);
-    set_link(2'b00);
-    clear_counters();
-    write_register(ADDR_INJ_CTRL, 32'h3);
-    expect_register(ADDR_INJ_CTRL, 32'h3);
-    expect_bits(ADDR_STATUS, 32'h71, 32'h01);
-    expect_register(ADDR_LOG_COUNT, 0);
-    queue_burst(256 + 24, 2'b00);
-    expect_changed(256 + 24, 256, "x16 run with LOG_STOP");
-    check_counters(256 + 24, 256, 0);
-    expect_register(ADDR_LOG_COUNT, 256);
-    expect_bits(ADDR_STATUS, 32'h71, 32'h41);
-    expect_register(ADDR_INJ_CTRL, 32'h3);
-    logged = burst_sequence;
-
-    // entry 49 was held with 40 flits to go
-    write_register(ADDR_INJ_CTRL, 32'h1);
-    expect_register(ADDR_INJ_CTRL, 32'h1);
-    queue_burst(PLAN_TOTAL - 256 + 7, 2'b00);
-    expect_changed(PLAN_TOTAL - 256 + 7, PLAN_TOTAL - 256, "x16 run resumed with LOG_STOP cleared");
-    expect_register(ADDR_INJECT_COUNT, PLAN_TOTAL);
-    expect_register(ADDR_LOG_COUNT, 256);
-    expect_bits(ADDR_STATUS, 32'h71, 32'h61);
-
-    // the log holds the first 256 injections only
-    write_register(ADDR_INJ_CTRL, 32'h2);
-    expect_register(ADDR_INJ_CTRL, 32'h2);
-    expect_bits(ADDR_STATUS, 32'h51, 32'h40);
-    for (int i = 0; i < 256; i++) begin
-      expect_log_entry(i, logged[i]);
-    end
-  endtask
-
-  // x8 reversed, then x8 normal after ENABLE is lowered and raised with LOG_STOP kept
-  task automatic log_stop_x8();
-    int logged [$];
-    load_plan();
-    set_enable(1'b0);
-    set_link(2'b11);
-    write_register(ADDR_INJECT_COUNT, 32'h0);
-    write_register(ADDR_INJ_CTRL, 32'h3);
-    expect_register(ADDR_LOG_COUNT, 0);
-    queue_burst(256 + 12, 2'b11);
-    expect_changed(256 + 12, 256, "x8 reversed run with LOG_STOP");
-    expect_register(ADDR_INJECT_COUNT, 256);
-    expect_register(ADDR_LOG_COUNT, 256);
-    expect_bits(ADDR_STATUS, 32'h71, 32'h41);
-    logged = burst_sequence;
-
-    write_register(ADDR_INJ_CTRL, 32'h2);
-    expect_register(ADDR_INJ_CTRL, 32'h2);
-    expect_bits(ADDR_STATUS, 32'h51, 32'h40);
-    for (int i = 0; i < 256; i += 51) begin
-      expect_log_entry(i, logged[i]);
-    end
-    set_link(2'b01);
-    write_register(ADDR_INJ_CTRL, 32'h3);
-    expect_register(ADDR_LOG_COUNT, 0);
-    expect_bits(ADDR_STATUS, 32'h71, 32'h01);
-    queue_burst(256 + 12, 2'b01);
-    expect_changed(256 + 12, 256, "x8 run after ENABLE fell and rose");
-    expect_register(ADDR_INJECT_COUNT, 512);
-    expect_register(ADDR_LOG_COUNT, 256);
-    expect_bits(ADDR_STATUS, 32'h71, 32'h41);
-    write_register(ADDR_INJ_CTRL, 32'h2);
-    for (int i = 0; i < 256; i += 51) begin
-      expect_log_entry(i, burst_sequence[i]);
-    end
-    set_link(2'b00);
-  endtask
-
-  // A second INJ_CTRL write lands offset edges after the last beat of the 256th injected flit. Its reg_clk
-  // edge is chosen ahead, and idle cycles after the first few flits move the rest of the burst onto it.
-  // The flits after the 256th see the old value when decided at or before the action, and the decision
-  // trails the last beat by a fixed number of edges, which every trial must agree on.
-  localparam int SWEEP_LEAD = 4;
-  localparam int SWEEP_TAIL = 8;
-
-  task automatic log_stop_sweep();
-    logic [31:0] enabling [3];
-    logic [31:0] second [3];
-    logic [31:0] data;
-    bit [3:0] delays;
-    longint last_beat;
-    longint rise;
-    int gap;
-    int extra;
-    int early;
-    int predicted;
-    enabling = '{32'h1, 32'h3, 32'h3};
-    second = '{32'h3, 32'h1, 32'h3};
-    delays = 4'b1111;
-    load_plan();
-    set_enable(1'b0);
-    set_link(2'b00);
-    for (int variant = 0; variant < 3; variant++) begin
-      for (int offset = -2; offset <= 7; offset++) begin
-        write_register(ADDR_INJECT_COUNT, 32'h0);
-        write_register(ADDR_INJ_CTRL, enabling[variant]);
-        queue_burst(SWEEP_LEAD, 2'b00);
-        wait (watch_first_start >= 0);
-        last_beat = watch_first_start + 2 * 255 + 1;
-        rise = last_reg_rise_ps + 2 * REG_PERIOD_PS;
-        while (edge_at(rise) + ACTION_EDGES < last_beat + offset) begin
-          rise += REG_PERIOD_PS;
-        end
-        gap = int'(edge_at(rise) + ACTION_EDGES - last_beat - offset);
-        stimulus.queue_idle(gap, 1'b0);
-        add_flits(256 + SWEEP_TAIL - SWEEP_LEAD, 2'b00);
-        last_beat += gap;
-
-        // csr_req rises at the fall of reg_clk before the chosen edge
-        do begin
-          @(posedge reg_clk);
-        end while (now_ps() < rise - REG_PERIOD_PS);
-        if (now_ps() != rise - REG_PERIOD_PS || reg_stretch_ps != 0) begin
-          fail($sformatf("reg_clk rose at %0d ps, %0d ps expected", now_ps(), rise - REG_PERIOD_PS));
-        end
-        placement_armed = 1'b1;
-        write_register(ADDR_INJ_CTRL, second[variant]);
-        if (placement_sample_ps != rise) begin
-          fail($sformatf("INJ_CTRL write sampled at %0d ps, placed at %0d ps", placement_sample_ps, rise));
-        end
-        drain();
-        watch_on = 1'b0;
-
-        // injections past the 256th, and the delays that explain them
-        read_register(ADDR_INJECT_COUNT, data);
-        if (data < 256 || data > 256 + SWEEP_TAIL) begin
-          fail($sformatf("INJECT_COUNT %0d with INJ_CTRL %h then %h", data, enabling[variant], second[variant]));
-        end
-        extra = data - 256;
-        if (trace) begin
-          $display("%0t INJ_CTRL %h then %h at %0d edges from the last beat: %0d injected past the full log",
-                   $realtime, enabling[variant], second[variant], offset, extra);
-        end
-        for (int delay = 0; delay < 4; delay++) begin
-          early = 0;
-          for (int k = 1; k <= SWEEP_TAIL; k++) begin
-            if (2 * k + delay <= offset) begin
-              early++;
-            end
-          end
-          predicted = (variant == 0) ? early : (variant == 1) ? SWEEP_TAIL - early : 0;
-          if (predicted != extra) begin
-            delays[delay] = 1'b0;
-          end
-        end
-        if (delays == 0) begin
-          fail($sformatf("%0d flits injected past a full log with INJ_CTRL %h, then %h at %0d edges from the last beat",
-                         extra, enabling[variant], second[variant], offset));
-        end
-        expect_register(ADDR_LOG_COUNT, 256);
-        expect_bits(ADDR_STATUS, 32'h71, 32'h41);
-        set_enable(1'b0);
-        expect_log_entry(255, burst_sequence[255]);
-      end
-    end
-    if (!$onehot(delays)) begin
-      fail($sformatf("the sweep leaves decision delays %b open", delays));
-    end
-    $display("log full sweep: 30 trials, flits decided %0d edges after their last beat", $clog2(delays));
-  endtask
-
-  // register reset alone keeps LOG_STOP, a core reset clears it
-  logic [31:0] waited_data = '0;
-  bit waited_completed = 1'b0;
-
-  task automatic log_stop_resets();
-    load_plan();
-    set_enable(1'b0);
-    set_link(2'b00);
-    write_register(ADDR_INJECT_COUNT, 32'h0);
-    write_register(ADDR_INJ_CTRL, 32'h3);
-    start_traffic(2'b00, 0);
-    core_cycles(2 * PLAN_TOTAL + 40);
-    expect_register(ADDR_INJECT_COUNT, 256);
-    expect_bits(ADDR_STATUS, 32'h71, 32'h41);
-
-    background_access(1'b0, ADDR_INJ_CTRL, '0);
-    reg_cycles($urandom_range(1, 4));
-    pulse_reg_reset(4 + $urandom_range(4), $urandom_range(7000));
-    wait (!request_pending);
-    request_at_reset_end = 1'b1;
-    expect_register(ADDR_INJ_CTRL, 32'h3);
-    request_at_reset_end = 1'b0;
-    core_cycles(40);
-    expect_register(ADDR_INJECT_COUNT, 256);
-    expect_register(ADDR_LOG_COUNT, 256);
-
-    // the read waits through the core reset and is performed as it ends
-    core_reset_pin(1'b0);
-    hold_rx_for_reset();
-    core_cycles(3);
-    fork
-      csr_access(1'b0, ADDR_INJ_CTRL, '0, waited_data, waited_completed);
-    join_none
-    wait (request_pending);
-    core_cycles($urandom_range(4, 12));
-    core_reset_pin(1'b1);
-    wait (!request_pending);
-    if (!waited_completed || waited_data !== 32'h0) begin
-      fail($sformatf("INJ_CTRL read %h after the core reset", waited_data));
-    end
-    expect_register(ADDR_LOG_COUNT, 0);
-    expect_register(ADDR_INJECT_COUNT, 0);
-
-    // with LOG_STOP at 0 the program runs to its end past a full log
-    write_register(ADDR_INJ_CTRL, 32'h1);
-    core_cycles(2 * PLAN_TOTAL + 40);
-    stop_traffic();
-    expect_register(ADDR_INJECT_COUNT, PLAN_TOTAL);
-    expect_register(ADDR_LOG_COUNT, 256);
-    expect_bits(ADDR_STATUS, 32'h71, 32'h61);
-  endtask
-
-  // +part=NAME runs one group alone
-  task automatic test_log_stop();
-    string part;
-    part = "all";
-    void'($value$plusargs("part=%s", part));
-    if (!(part inside {"all", "bist", "x16", "x8", "sweep", "resets"})) begin
-      fail($sformatf("unknown part %s", part));
-    end
-    if (part inside {"all", "bist"}) begin
-      log_stop_bist();
-    end
-    if (part inside {"all", "x16"}) begin
-      log_stop_x16();
-    end
-    if (part inside {"all", "x8"}) begin
-      log_stop_x8();
-    end
-    if (part inside {"all", "sweep"}) begin
-      log_stop_sweep();
-    end
-    if (part inside {"all", "resets"}) begin
-      log_stop_resets();
-    end
-  endtask
-
   task automatic finish_run();
     drain();
     reg_cycles(4);
@@ -2239,7 +1808,6 @@
   initial begin
     wait (started);
     if (test_name == "workload") begin
-      seed_thread(2);
       test_workload();
       finish_run();
     end
@@ -2248,7 +1816,6 @@
   initial begin
     wait (started);
     if (test_name == "modes") begin
-      seed_thread(2);
       test_modes();
       finish_run();
     end
@@ -2257,7 +1824,6 @@
   initial begin
     wait (started);
     if (test_name == "program") begin
-      seed_thread(2);
       test_program();
       finish_run();
     end
@@ -2266,7 +1832,6 @@
   initial begin
     wait (started);
     if (test_name == "lanes") begin
-      seed_thread(2);
       test_lanes();
       finish_run();
     end
@@ -2275,7 +1840,6 @@
   initial begin
     wait (started);
     if (test_name == "link_change") begin
-      seed_thread(2);
       test_link_change();
       finish_run();
     end
@@ -2284,7 +1848,6 @@
   initial begin
     wait (started);
     if (test_name == "alignment") begin
-      seed_thread(2);
       test_alignment();
       finish_run();
     end
@@ -2293,7 +1856,6 @@
   initial begin
     wait (started);
     if (test_name == "bist") begin
-      seed_thread(2);
       test_bist();
       finish_run();
     end
@@ -2302,7 +1864,6 @@
   initial begin
     wait (started);
     if (test_name == "bist_fault") begin
-      seed_thread(2);
       test_bist_fault();
       finish_run();
     end
@@ -2311,7 +1872,6 @@
   initial begin
     wait (started);
     if (test_name == "registers") begin
-      seed_thread(2);
       test_registers();
       finish_run();
     end
@@ -2320,7 +1880,6 @@
   initial begin
     wait (started);
     if (test_name == "resets") begin
-      seed_thread(2);
       test_resets();
       finish_run();
     end
@@ -2329,22 +1888,12 @@
   initial begin
     wait (started);
     if (test_name == "reset_timing") begin
-      seed_thread(2);
       test_reset_timing();
       finish_run();
     end
   end
 
   initial begin
-    wait (started);
-    if (test_name == "log_stop") begin
-      seed_thread(2);
-      test_log_stop();
-      finish_run();
-    end
-  end
-
-  initial begin
     einj_core_model first_model;
     logic [9:0] failing;
     string code_trouble;
@@ -2355,7 +1904,7 @@
       memory.failing = failing;
     end
     trace = $test$plusargs("trace");
-    if (!(test_name inside {"workload", "modes", "program", "lanes", "link_change", "alignment", "bist", "bist_fault", "registers", "resets", "reset_timing", "log_stop"})) begin
+    if (!(test_name inside {"workload", "modes", "program", "lanes", "link_change", "alignment", "bist", "bist_fault", "registers", "resets", "reset_timing"})) begin
       fail($sformatf("unknown test %s", test_name));
     end
     void'($urandom(seed));
