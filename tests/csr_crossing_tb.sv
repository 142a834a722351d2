`timescale 1ns/1fs

module csr_crossing_tb;

  localparam longint REG_HALF_FS = 4_000_000;
  localparam longint MINIMUM_RESET_FS = 32_000_000;
  localparam longint REG_RELEASE_FS = 8_000_000;
  localparam longint CORE_RELEASE_FS = 10_000_000;
  localparam longint WRITE_REQUEST_FS = 48_000_000;
  localparam longint READ_REQUEST_FS = 144_000_000;
  localparam logic [15:0] ADDR_LINK_CFG = 16'h0002;
  localparam logic [31:0] LINK_WRITTEN = 32'h3;
  localparam int PHASES = 8;
  localparam int FIRST_OFFSET = -6;
  localparam int OFFSETS_AFTER_ACK = 12;
  localparam int ACK_WAIT_LIMIT = 200;
  localparam int REPORT_LIMIT = 10;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic core_rst;
  logic reg_rst;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;

  einj_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (1'b0),
    .rst       (core_rst)
  );

  einj_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (1'b0),
    .rst       (reg_rst)
  );

  einj_csr #(.XBAR_SOURCES(4)) u_csr (
    .reg_clk                 (reg_clk),
    .reg_rst                 (reg_rst),
    .csr_req                 (csr_req),
    .csr_we                  (csr_we),
    .csr_addr                (csr_addr),
    .csr_wdata               (csr_wdata),
    .csr_ack                 (csr_ack),
    .csr_rdata               (csr_rdata),
    .core_clk                (core_clk),
    .core_rst                (core_rst),
    .inj_enable              (),
    .inj_run                 (),
    .inj_start               (),
    .cfg_x8                  (),
    .cfg_reversed            (),
    .bist_start              (),
    .bist_busy               (1'b0),
    .bist_done               (1'b0),
    .bist_fail               (1'b0),
    .bist_result             (10'h0),
    .program_end             (1'b0),
    .log_full                (1'b0),
    .flit_count              (32'h0),
    .inject_count            (32'h0),
    .align_error_count       (32'h0),
    .log_count               (9'h0),
    .clear_flit_count        (),
    .clear_inject_count      (),
    .clear_align_error_count (),
    .mask_req                (),
    .program_req             (),
    .log_req                 (),
    .mem_we                  (),
    .mem_bank                (),
    .mem_word                (),
    .mem_addr                (),
    .mem_wdata               (),
    .mask_rdata              (32'h0),
    .program_rdata           (32'h0),
    .log_rdata               (32'h0)
  );

  // run options
  real core_period_ps = 888.889;
  real core_reset_ns = 0.0;
  int core_reset_cycles = 0;
  int seed = 1;
  bit trace = 1'b0;
  longint core_half_fs;
  longint core_period_fs;
  longint reset_length_fs;

  // $realtime is copied first, because Verilator truncates it to whole time units inside an expression
  function automatic longint now_fs();
    realtime now;
    now = $realtime;
    return longint'(now * 1.0e6);
  endfunction

  task automatic wait_until(longint time_fs);
    longint now;
    now = now_fs();
    if (time_fs > now) begin
      #((time_fs - now) * 1fs);
    end
  endtask

  function automatic longint magnitude(longint value);
    return value < 0 ? -value : value;
  endfunction

  // Each trial restarts both clocks at its origin, so that a phase and an offset give the same edges in
  // every trial. A clock thread of an earlier trial ends at its next delay without toggling.
  int clock_generation = 0;
  longint origin_fs = 0;
  longint core_delay_fs = 0;

  task automatic start_clocks(longint delay_fs);
    int generation;
    clock_generation++;
    generation = clock_generation;
    core_clk = 1'b0;
    reg_clk = 1'b0;
    origin_fs = now_fs();
    core_delay_fs = delay_fs;
    fork
      begin
        #(delay_fs * 1fs);
        while (generation == clock_generation) begin
          #(core_half_fs * 1fs);
          if (generation == clock_generation) begin
            core_clk = ~core_clk;
          end
        end
      end
      begin
        while (generation == clock_generation) begin
          #(REG_HALF_FS * 1fs);
          if (generation == clock_generation) begin
            reg_clk = ~reg_clk;
          end
        end
      end
    join_none
  endtask

  function automatic real relative_ns(longint time_fs);
    return real'(time_fs - origin_fs) / 1.0e6;
  endfunction

  // core_rst_n is released at a falling edge of core_clk, away from every register's edge
  function automatic longint core_fall_from(longint time_fs);
    longint cycles;
    cycles = (time_fs - origin_fs - core_delay_fs + core_period_fs - 1) / core_period_fs;
    if (cycles < 1) begin
      cycles = 1;
    end
    return origin_fs + core_delay_fs + cycles * core_period_fs;
  endfunction

  // the reset as the core logic sees it at each edge
  logic core_rst_sampled = 1'b0;
  bit core_logic_in_reset = 1'b0;
  longint core_rise_fs = 0;
  longint reset_end_fs = -1;

  always @(negedge core_clk) begin
    core_rst_sampled = core_rst;
  end

  always @(posedge core_clk) begin
    core_rise_fs = now_fs();
    if (core_rst_sampled === 1'b1) begin
      core_logic_in_reset = 1'b1;
    end else if (core_logic_in_reset) begin
      core_logic_in_reset = 1'b0;
      reset_end_fs = core_rise_fs;
    end
  end

  // edges at which the register side takes the core's response, and changes of that response
  logic take_sampled = 1'b0;
  logic [31:0] response_seen = '0;
  longint take_times [$];
  longint change_times [$];

  always @(negedge reg_clk) begin
    take_sampled = u_csr.take_response;
  end

  always @(posedge reg_clk) begin
    if (take_sampled === 1'b1) begin
      take_times.push_back(now_fs());
    end
  end

  always @(negedge core_clk) begin
    if (u_csr.ack_rdata_q !== response_seen) begin
      change_times.push_back(core_rise_fs);
      response_seen = u_csr.ack_rdata_q;
    end
  end

  longint ack_rise_fs = -1;
  longint level_rise_fs = -1;

  always @(posedge csr_ack) begin
    ack_rise_fs = now_fs();
  end

  always @(posedge u_csr.ack_level_q) begin
    level_rise_fs = now_fs();
  end

  // host
  task automatic access(bit write, logic [31:0] wdata, longint request_fs, output logic [31:0] rdata,
                        output longint ack_fs);
    int cycles;
    wait_until(request_fs);
    csr_we = write;
    csr_addr = ADDR_LINK_CFG;
    csr_wdata = wdata;
    csr_req = 1'b1;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (csr_ack !== 1'b1 && cycles < ACK_WAIT_LIMIT);
    if (csr_ack !== 1'b1) begin
      $fatal(1, "csr crossing: FAIL, no csr_ack for the %s at %0.3f ns", write ? "write" : "read",
             relative_ns(request_fs));
    end
    rdata = csr_rdata;
    ack_fs = ack_rise_fs;
    csr_req = 1'b0;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (csr_ack !== 1'b0 && cycles < ACK_WAIT_LIMIT);
    if (csr_ack !== 1'b0) begin
      $fatal(1, "csr crossing: FAIL, csr_ack stuck high after the %s", write ? "write" : "read");
    end
  endtask

  // counts
  int resets = 0;
  int responses = 0;
  int close_responses = 0;
  int reads = 0;
  int wrong_reads = 0;
  int first_reads = 0;
  int repeat_reads = 0;
  int reports = 0;
  longint level_offset_fs;
  longint ack_offset_fs;

  function automatic void report(string message);
    if (reports < REPORT_LIMIT) begin
      $display("csr crossing: %s", message);
    end
    reports++;
  endfunction

  // LINK_CFG written, then read with a core reset falling offset core cycles after the read's acknowledge
  // level rose in the calibration trial of the phase
  task automatic run_trial(int phase, longint delay_fs, bit with_reset, int offset);
    logic [31:0] rdata;
    longint write_ack_fs;
    longint read_ack_fs;
    longint fall_fs;
    longint distance;
    longint closest;
    logic [31:0] expected;
    bit repeated;
    string name;
    name = with_reset ? $sformatf("phase %0d offset %0d", phase, offset) : $sformatf("phase %0d calibration", phase);

    // both resets, then the clocks from the phase's start
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    @(negedge reg_clk);
    start_clocks(delay_fs);
    take_times.delete();
    change_times.delete();
    wait_until(origin_fs + REG_RELEASE_FS);
    reg_rst_n = 1'b1;
    wait_until(core_fall_from(origin_fs + CORE_RELEASE_FS));
    core_rst_n = 1'b1;

    access(1'b1, LINK_WRITTEN, origin_fs + WRITE_REQUEST_FS, rdata, write_ack_fs);
    if (rdata !== 32'h0) begin
      wrong_reads++;
      report($sformatf("%s: csr_rdata %h on the acknowledge of the write", name, rdata));
    end

    // the read, met by the core reset
    reset_end_fs = -1;
    level_rise_fs = -1;
    fall_fs = origin_fs + level_offset_fs + offset * core_period_fs + core_half_fs;
    if (with_reset) begin
      resets++;
      fork
        begin
          wait_until(fall_fs);
          core_rst_n = 1'b0;
          wait_until(fall_fs + reset_length_fs);
          core_rst_n = 1'b1;
        end
      join_none
    end
    access(1'b0, '0, origin_fs + READ_REQUEST_FS, rdata, read_ack_fs);
    if (with_reset) begin
      wait_until(fall_fs + reset_length_fs);
      while (reset_end_fs < 0) begin
        @(posedge core_clk);
      end
    end
    repeat (4) @(posedge reg_clk);
    if (!with_reset) begin
      level_offset_fs = level_rise_fs - origin_fs;
      ack_offset_fs = read_ack_fs - origin_fs;
    end

    // the read returns its first performance, unless the core reset ended between csr_req and csr_ack
    repeated = with_reset && reset_end_fs > origin_fs + READ_REQUEST_FS && reset_end_fs < read_ack_fs;
    expected = repeated ? 32'h0 : LINK_WRITTEN;
    reads++;
    if (repeated) begin
      repeat_reads++;
    end else begin
      first_reads++;
    end
    if (rdata !== expected) begin
      wrong_reads++;
      report($sformatf("%s: LINK_CFG read %h, %h expected (csr_ack rose at %0.3f ns, the core reset ended at %0.3f ns)",
                       name, rdata, expected, relative_ns(read_ack_fs), relative_ns(reset_end_fs)));
    end

    // the response must be steady for a core_clk period on either side of the edge that takes it
    foreach (take_times[i]) begin
      responses++;
      closest = core_period_fs;
      foreach (change_times[j]) begin
        distance = change_times[j] - take_times[i];
        if (magnitude(distance) < magnitude(closest)) begin
          closest = distance;
        end
      end
      if (closest != core_period_fs) begin
        close_responses++;
        report($sformatf("%s: ack_rdata_q changed %0.3f ps %s the response edge at %0.3f ns", name,
                         real'(magnitude(closest)) / 1000.0, closest < 0 ? "before" : "after",
                         relative_ns(take_times[i])));
      end
    end
    if (trace) begin
      $display("%s: csr_ack %0.3f ns, reset end %0.3f ns, LINK_CFG %h, %0d responses", name,
               relative_ns(read_ack_fs), reset_end_fs < 0 ? -1.0 : relative_ns(reset_end_fs), rdata, take_times.size());
    end
  endtask

  initial begin
    longint delay_fs;
    int last_offset;
    string length;
    void'($value$plusargs("core_period_ps=%f", core_period_ps));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    core_period_fs = longint'(core_period_ps * 1000.0);
    core_half_fs = (core_period_fs + 1) / 2;
    core_period_fs = 2 * core_half_fs;
    if ($value$plusargs("core_reset_cycles=%d", core_reset_cycles)) begin
      reset_length_fs = core_reset_cycles * core_period_fs;
    end else if ($value$plusargs("core_reset_ns=%f", core_reset_ns)) begin
      reset_length_fs = longint'(core_reset_ns * 1.0e6);
    end else begin
      core_reset_cycles = int'((MINIMUM_RESET_FS + core_period_fs - 1) / core_period_fs);
      reset_length_fs = core_reset_cycles * core_period_fs;
    end
    length = core_reset_cycles > 0 ? $sformatf("%0d cycles, %0.3f ns", core_reset_cycles, real'(reset_length_fs) / 1.0e6)
                                   : $sformatf("%0.3f ns", real'(reset_length_fs) / 1.0e6);
    void'($urandom(seed));
    start_clocks(0);

    // Phase 0 starts both clocks together, which at 888.889 ps puts a core_clk edge a fraction of a
    // picosecond after every reg_clk edge. The others start core_clk at a random point of each eighth of
    // its cycle.
    for (int phase = 0; phase < PHASES; phase++) begin
      delay_fs = phase == 0 ? 0 : (phase * core_period_fs + longint'($urandom_range(999)) * core_period_fs / 1000) / PHASES;
      run_trial(phase, delay_fs, 1'b0, 0);
      last_offset = int'((ack_offset_fs - level_offset_fs + core_period_fs - 1) / core_period_fs) + OFFSETS_AFTER_ACK;
      for (int offset = FIRST_OFFSET; offset <= last_offset; offset++) begin
        run_trial(phase, delay_fs, 1'b1, offset);
      end
    end

    $display("csr crossing: %s, core_clk %0.3f ps, core reset %s, %0d phases, %0d resets, %0d responses (%0d within a core cycle of a change of ack_rdata_q), %0d reads (%0d wrong, %0d first performances, %0d repeats)",
             close_responses == 0 && wrong_reads == 0 ? "PASS" : "FAIL", real'(core_period_fs) / 1000.0, length,
             PHASES, resets, responses, close_responses, reads, wrong_reads, first_reads, repeat_reads);
    if (close_responses != 0 || wrong_reads != 0) begin
      $fatal(1, "csr crossing: %0d responses taken near a change and %0d wrong reads", close_responses, wrong_reads);
    end
    $finish;
  end

  initial begin
    #(2ms);
    $fatal(1, "csr crossing: FAIL, watchdog expired");
  end

endmodule
