`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int RANDOM_BITS = 64;
  localparam int WALK_BITS = 16;
  localparam int PATTERN_BITS = RANDOM_BITS + 2 * WALK_BITS;
  localparam real PERIOD_NS = 10.0;

  logic shift_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic tx_valid;
  logic tx_flit_start;
  logic [1023:0] tx_data;
  logic csr_ack;
  logic [31:0] csr_rdata;

  int length [CHAINS];
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int longest = 0;
  int errors = 0;
  int seed = 1;

  // both clock ports run from the tester's shift clock
  einj dut (
    .core_clk      (shift_clk),
    .reg_clk       (shift_clk),
    .core_rst_n    (1'b1),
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
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2) shift_clk = ~shift_clk;

  // chain lengths and the seed from the command line
  initial begin
    string key;
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan: no length for chain %0d", chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // a random block, then a walking one and a walking zero
  initial begin
    int state;
    #0;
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
  end

  // shift, with the input changed and the output read between the edges.
  // every flop returns its scan input inverted, so a chain of odd length inverts the pattern.
  initial begin
    int checked [CHAINS];
    logic expected;
    #1;
    for (int edge_count = 0; edge_count < longest + PATTERN_BITS; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = edge_count < PATTERN_BITS ? pattern[chain][edge_count] : 1'b0;
      end
      @(posedge shift_clk);
      #(PERIOD_NS / 2 - 0.5);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = edge_count + 1 - length[chain];
        if (position >= 0 && position < PATTERN_BITS) begin
          expected = pattern[chain][position] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors < 20) begin
              $display("scan: chain %0d bit %0d after %0d edges: scan_out %b, expected %b",
                       chain, position, edge_count + 1, scan_out[chain], expected);
            end
            errors++;
          end
          checked[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d registers, %0d bits checked, %s", chain, length[chain],
               checked[chain], length[chain][0] ? "inverting" : "non-inverting");
    end
    if (errors != 0) begin
      $error("scan: FAIL, %0d bits wrong", errors);
    end else begin
      $display("scan: PASS, %0d chains flushed with %0d bits each", CHAINS, PATTERN_BITS);
    end
    $finish;
  end

endmodule
