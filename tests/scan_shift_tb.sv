`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int RANDOM_BITS = 64;
  localparam int WALK_BITS = 16;
  localparam int FLUSH_BITS = RANDOM_BITS + 2 * WALK_BITS;
  localparam real PERIOD_NS = 10.0;
  localparam int REPORTS = 20;

  `include "scan_chains.svh"

  localparam int POSITION_BITS = $clog2(LONGEST);
  localparam int ADDRESS_BITS = $clog2(CHAINS) + POSITION_BITS;

  logic shift_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic tx_valid;
  logic tx_flit_start;
  logic [1023:0] tx_data;
  logic csr_ack;
  logic [31:0] csr_rdata;

  // scan_in values that each position holds now, x where unknown
  logic [LONGEST-1:0] shifted [CHAINS];

  logic [LONGEST-1:0] stored [CHAINS];
  string names [CHAINS][LONGEST];
  logic [LONGEST-1:0] target [CHAINS];
  logic [FLUSH_BITS-1:0] pattern [CHAINS];
  int checked [CHAINS];
  int shift_count = 0;
  int errors = 0;
  int seed = 1;

  // both clock ports run from the tester's shift clock
  einj dut (
    .core_clk      (shift_clk),
    .reg_clk       (shift_clk),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (1'b1),
    .rx_data       ('0),
    .rx_valid      (1'b0),
    .rx_flit_start (1'b0),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .tx_flit_start (tx_flit_start),
    .csr_req       (1'b0),
    .csr_we        (1'b0),
    .csr_addr      ('0),
    .csr_wdata     ('0),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .scan_en       (scan_en),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2) shift_clk = ~shift_clk;

  `include "scan_registers.svh"

  function automatic void report(string message);
    if (errors < REPORTS) $display("scan: %s", message);
    errors++;
  endfunction

  // scan_out is read before the edge, so it shows the last position of the chain
  task automatic shift(input logic [CHAINS-1:0] bits);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      expected = shifted[chain][LENGTH[chain] - 1] ^ CHAIN_INVERTED[chain];
      if (!$isunknown(expected)) begin
        if (scan_out[chain] !== expected) begin
          report($sformatf("chain %0d after %0d shifts: scan_out %b, expected %b", chain, shift_count,
                           scan_out[chain], expected));
        end
        checked[chain]++;
      end
    end
    scan_in = bits;
    @(posedge shift_clk);
    #(PERIOD_NS / 2 - 0.5);
    shift_count++;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifted[chain] = {shifted[chain][LONGEST-2:0], bits[chain]};
    end
  endtask

  // shift until every position stores its target bit
  task automatic load();
    logic [CHAINS-1:0] bits;
    for (int count = 0; count < LONGEST; count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = LONGEST - 1 - count;
        bits[chain] = position < LENGTH[chain] ? target[chain][position] ^ INVERTED[chain][position] : 1'b0;
      end
      shift(bits);
    end
  endtask

  task automatic compare_stored(string load_name);
    read_stored();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        logic expected;
        expected = shifted[chain][position] ^ INVERTED[chain][position];
        if (stored[chain][position] !== expected) begin
          report($sformatf("%s: chain %0d position %0d (%s) stores %b, expected %b", load_name, chain,
                           position, names[chain][position], stored[chain][position], expected));
        end
      end
    end
  endtask

  // the all-zero load leaves the register block's core state at CORE_IDLE, so decode and every
  // register write are 0 in the capture cycle, and LOG_STOP takes its own value or the core reset
  task automatic capture_log_stop(logic value, logic reset_n);
    logic next_state;
    logic captured;
    int shifts;
    foreach (target[chain]) target[chain] = '0;
    target[LOG_STOP_CHAIN][LOG_STOP_POSITION] = value;
    load();
    compare_stored($sformatf("LOG_STOP load %b", value));

    scan_en = 1'b0;
    core_rst_n = reset_n;
    @(posedge shift_clk);
    #(PERIOD_NS / 2 - 0.5);
    scan_en = 1'b1;
    core_rst_n = 1'b1;

    next_state = reset_n ? value : 1'b0;
    foreach (shifted[chain]) shifted[chain] = 'x;
    shifts = LENGTH[LOG_STOP_CHAIN] - 1 - LOG_STOP_POSITION;
    for (int count = 0; count < shifts; count++) begin
      shift('0);
    end
    captured = scan_out[LOG_STOP_CHAIN] ^ INVERTED[LOG_STOP_CHAIN][LOG_STOP_POSITION] ^ CHAIN_INVERTED[LOG_STOP_CHAIN];
    if (captured !== next_state) begin
      report($sformatf("LOG_STOP %b, core_rst_n %b in capture: captured %b, expected %b (scan_out[%0d] %b after %0d shifts)",
                       value, reset_n, captured, next_state, LOG_STOP_CHAIN, scan_out[LOG_STOP_CHAIN], shifts));
    end else begin
      $display("scan: LOG_STOP %b, core_rst_n %b in capture: captured %b (scan_out[%0d] %b after %0d shifts)",
               value, reset_n, captured, LOG_STOP_CHAIN, scan_out[LOG_STOP_CHAIN], shifts);
    end
    shifted[LOG_STOP_CHAIN] = 'x;
  endtask

  initial begin
    int state;
    int total;
    void'($value$plusargs("seed=%d", seed));
    name_positions();
    foreach (shifted[chain]) shifted[chain] = 'x;

    // a random block, then a walking one and a walking zero
    state = seed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < RANDOM_BITS; bit_index++) begin
        pattern[chain][bit_index] = $random(state) & 1;
      end
      for (int bit_index = 0; bit_index < WALK_BITS; bit_index++) begin
        pattern[chain][RANDOM_BITS + bit_index] = (bit_index == chain % WALK_BITS);
        pattern[chain][RANDOM_BITS + WALK_BITS + bit_index] = (bit_index != chain % WALK_BITS);
      end
    end

    // flush from an unknown state
    #1;
    for (int count = 0; count < LONGEST + FLUSH_BITS; count++) begin
      logic [CHAINS-1:0] bits;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = count < FLUSH_BITS ? pattern[chain][count] : 1'b0;
      end
      shift(bits);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d registers, %s, %0d bits of the flush checked at scan_out", chain,
               LENGTH[chain], CHAIN_INVERTED[chain] ? "inverting" : "non-inverting", checked[chain]);
    end

    // all zero, then each bit of the chain and position, so that no two registers read alike
    foreach (target[chain]) target[chain] = '0;
    load();
    compare_stored("zero load");
    for (int address_bit = 0; address_bit < ADDRESS_BITS; address_bit++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int position = 0; position < LONGEST; position++) begin
          int address;
          address = chain * 2 ** POSITION_BITS + position;
          target[chain][position] = position < LENGTH[chain] ? address[address_bit] : 1'b0;
        end
      end
      load();
      compare_stored($sformatf("address bit %0d load", address_bit));
    end
    $display("scan: %0d loads read back at every register", ADDRESS_BITS + 1);

    if (LOG_STOP_CHAIN >= 0) begin
      capture_log_stop(1'b0, 1'b1);
      capture_log_stop(1'b1, 1'b1);
      capture_log_stop(1'b1, 1'b0);
    end

    // unload whatever is still known
    for (int count = 0; count < LONGEST; count++) begin
      shift('0);
    end

    total = 0;
    foreach (checked[chain]) total += checked[chain];
    if (errors != 0) begin
      $error("scan: FAIL, %0d errors", errors);
    end else begin
      $display("scan: PASS, %0d chains flushed, %0d bits checked at scan_out in %0d shifts, order and inversions read back%s",
               CHAINS, total, shift_count, LOG_STOP_CHAIN >= 0 ? ", LOG_STOP captured 3 times" : "");
    end
    $finish;
  end

endmodule
