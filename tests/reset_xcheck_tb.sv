`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD_NS = 0.888889;
  localparam real REG_PERIOD_NS = 8.0;
  localparam int RESET_REG_CYCLES = 4;
  localparam int RESET_CORE_CYCLES = int'($ceil(RESET_REG_CYCLES * REG_PERIOD_NS / CORE_PERIOD_NS));
  localparam int REACH_EDGE = 3;
  localparam int END_EDGE = 5;
  localparam int FLITS = 2;
  localparam int RUN_CORE_CYCLES = 200;
  localparam logic [31:0] ID_VALUE = 32'h4549_4E4A;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic reg_rst_n = 1'bx;
  logic [1023:0] rx_data = '0;
  logic rx_valid = 1'b0;
  logic rx_flit_start = 1'b0;
  logic [1023:0] tx_data;
  logic tx_valid;
  logic tx_flit_start;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic [15:0] scan_out;

  int seed = 1;
  real reg_phase_ns = 0.3;
  int errors = 0;
  bit core_fallen = 1'b0;
  bit reg_fallen = 1'b0;
  bit core_risen = 1'b0;
  bit reg_risen = 1'b0;
  int core_edges_after_fall = 0;
  int reg_edges_after_fall = 0;
  int core_edges_after_rise = 0;
  int reg_edges_after_rise = 0;
  int beats_sent = 0;
  int beats_seen = 0;
  int reads_done = 0;
  bit tx_data_defined = 1'b0;

  einj dut (
    .core_clk      (core_clk),
    .reg_clk       (reg_clk),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .rx_flit_start (rx_flit_start),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .tx_flit_start (tx_flit_start),
    .csr_req       (csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // clocks, the register clock at a phase taken from the seed
  initial begin
    void'($value$plusargs("seed=%d", seed));
    reg_phase_ns = 0.1 + (seed % 37) * 0.2;
    forever #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  end

  initial begin
    #0;
    #(reg_phase_ns);
    forever #(REG_PERIOD_NS / 2) reg_clk = ~reg_clk;
  end

  // both resets from an unknown level, each held for the minimum of 4 reg_clk cycles
  initial begin
    #(3 * REG_PERIOD_NS + 0.2);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_fallen = 1'b1;
    reg_fallen = 1'b1;
    fork
      begin
        #(RESET_CORE_CYCLES * CORE_PERIOD_NS);
        core_rst_n = 1'b1;
        core_risen = 1'b1;
      end
      begin
        #(RESET_REG_CYCLES * REG_PERIOD_NS);
        reg_rst_n = 1'b1;
        reg_risen = 1'b1;
      end
    join
  end

  // edges counted from each pin's fall and rise
  always @(posedge core_clk) begin
    if (core_fallen) core_edges_after_fall++;
    if (core_risen) core_edges_after_rise++;
  end

  always @(posedge reg_clk) begin
    if (reg_fallen) reg_edges_after_fall++;
    if (reg_risen) reg_edges_after_rise++;
  end

  // no control output unknown once the reset has reached the logic
  always @(negedge core_clk) begin
    if (core_edges_after_fall >= REACH_EDGE) begin
      if ($isunknown({tx_valid, tx_flit_start})) begin
        if (errors < 20) $display("reset: tx_valid %b, tx_flit_start %b at %0t", tx_valid, tx_flit_start, $time);
        errors++;
      end
      if (tx_valid === 1'b1) begin
        beats_seen++;
        tx_data_defined = 1'b1;
      end
      if (tx_data_defined && $isunknown(tx_data)) begin
        if (errors < 20) $display("reset: tx_data has %0d unknown bits at %0t", count_unknown(tx_data), $time);
        errors++;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_edges_after_fall >= REACH_EDGE && $isunknown({csr_ack, csr_rdata})) begin
      if (errors < 20) $display("reset: csr_ack %b, csr_rdata %h at %0t", csr_ack, csr_rdata, $time);
      errors++;
    end
  end

  function automatic int count_unknown(logic [1023:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 1024; bit_index++) begin
      if ($isunknown(value[bit_index])) count++;
    end
    return count;
  endfunction

  // register reads, the first sampled at the edge that ends the register reset
  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    csr_addr = address;
    csr_we = 1'b0;
    csr_req = 1'b1;
    for (int cycle = 0; cycle < 64 && csr_ack !== 1'b1; cycle++) @(negedge reg_clk);
    if (csr_ack !== 1'b1) begin
      $display("reset: no acknowledge for address %h", address);
      errors++;
    end
    value = csr_rdata;
    csr_req = 1'b0;
    for (int cycle = 0; cycle < 64 && csr_ack !== 1'b0; cycle++) @(negedge reg_clk);
    reads_done++;
  endtask

  initial begin
    logic [31:0] value;
    wait (reg_edges_after_rise == END_EDGE - 1);
    @(negedge reg_clk);
    read_register(16'h0000, value);
    if (value !== ID_VALUE) begin
      $display("reset: ID reads %h", value);
      errors++;
    end
    read_register(16'h0004, value);
    read_register(16'h0008, value);
  end

  // back-to-back flits of defined data, the first beat sampled at the edge that ends the core reset
  initial begin
    wait (core_edges_after_rise == END_EDGE - 1);
    for (int beat = 0; beat < 2 * FLITS; beat++) begin
      @(negedge core_clk);
      rx_valid = 1'b1;
      rx_flit_start = beat % 2 == 0;
      for (int word = 0; word < 32; word++) rx_data[32 * word +: 32] = $random(seed);
      beats_sent++;
    end
    @(negedge core_clk);
    rx_valid = 1'b0;
    rx_flit_start = 1'b0;
  end

  initial begin
    wait (reg_edges_after_rise == END_EDGE);
    repeat (RUN_CORE_CYCLES) @(posedge core_clk);
    wait (reads_done == 3);
    repeat (4) @(posedge reg_clk);
    if (beats_seen != beats_sent) begin
      $display("reset: %0d beats sent, %0d seen on tx_valid", beats_sent, beats_seen);
      errors++;
    end
    if (errors != 0) begin
      $error("reset: FAIL, %0d unknown or wrong samples", errors);
    end else begin
      $display("reset: PASS, no control output unknown from the third edge of each reset on, %0d beats, %0d reads",
               beats_seen, reads_done);
    end
    $finish;
  end

endmodule
