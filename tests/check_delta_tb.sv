`timescale 1ns/1ps

module check_delta_tb;

  import einj_code_pkg::*;

  localparam int FLITS = 240;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          read_use = 1'b0;
  logic          read_half = 1'b0;
  logic [1:0]    read_mode = 2'd0;
  logic [1023:0] read_data = '0;
  logic          patch_valid = 1'b0;
  logic [1:0]    patch_mode = 2'd0;
  logic [111:0]  patch_in = '0;
  logic [111:0]  patch_out;

  int passed = 0;
  int failed = 0;

  einj_check_delta dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .read_use    (read_use),
    .read_half   (read_half),
    .read_mode   (read_mode),
    .read_data   (read_data),
    .patch_valid (patch_valid),
    .patch_mode  (patch_mode),
    .patch_in    (patch_in),
    .patch_out   (patch_out)
  );

  always #0.444 clk = ~clk;

  // from-scratch code
  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b, logic [8:0] poly);
    logic [8:0] shifted = {1'b0, a};
    logic [7:0] product = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) product ^= shifted[7:0];
      shifted = shifted << 1;
      if (shifted[8]) shifted ^= poly;
    end
    return product;
  endfunction

  function automatic logic [63:0] crc_of(logic [7:0] data [256]);
    logic [7:0] remainder [8];
    logic [63:0] result;
    for (int d = 0; d < 8; d++) remainder[d] = '0;
    for (int byte_index = 0; byte_index < CRC_FIRST_BYTE; byte_index++) begin
      logic [7:0] feedback;
      feedback = remainder[7] ^ data[byte_index];
      for (int d = 7; d > 0; d--) remainder[d] = remainder[d-1] ^ gf_mul(feedback, CRC_GENERATOR[d], CRC_FIELD_POLY);
      remainder[0] = gf_mul(feedback, CRC_GENERATOR[0], CRC_FIELD_POLY);
    end
    for (int k = 0; k < 8; k++) result[8*k +: 8] = remainder[7 - k];
    return result;
  endfunction

  function automatic logic [47:0] fec_of(logic [7:0] data [256]);
    logic [47:0] check = '0;
    for (int group = 0; group < 3; group++) begin
      logic [7:0] acc = '0;
      logic [7:0] parity = '0;
      for (int offset = 0; offset < 84; offset++) begin
        logic [7:0] symbol;
        symbol = (3*offset + group < FEC_FIRST_BYTE) ? data[3*offset + group] : 8'h00;
        acc = gf_mul(acc, 8'h02, FEC_FIELD_POLY) ^ symbol;
        parity ^= symbol;
      end
      check[8*((group + 2) % 3) +: 8] = gf_mul(acc, 8'h02, FEC_FIELD_POLY);
      check[8*((group + 2) % 3 + 3) +: 8] = parity;
    end
    return check;
  endfunction

  // stimulus per flit
  logic [1023:0] mask [FLITS][2];
  logic [1:0]    mode [FLITS];
  logic [111:0]  beat_bytes [FLITS];
  int            start [FLITS];

  function automatic logic [111:0] expected_patch(int flit);
    logic [7:0]  data [256];
    logic [63:0] crc;
    logic [111:0] result = beat_bytes[flit];
    for (int half = 0; half < 2; half++) begin
      for (int position = 0; position < 128; position++) begin
        int lane = position % 16;
        int lane_byte = position / 16;
        data[128*half + position] = mask[flit][half][64*lane + 8*lane_byte +: 8];
      end
    end
    if (mode[flit] == 2'd3) begin
      crc = crc_of(data);
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        data[CRC_FIRST_BYTE + byte_index] = crc[8*byte_index +: 8];
        result[8*byte_index +: 8] ^= crc[8*byte_index +: 8];
      end
    end
    if (mode[flit] >= 2'd2) begin
      result[111:64] ^= fec_of(data);
    end
    return result;
  endfunction

  function automatic logic [1023:0] random_word();
    logic [1023:0] word;
    for (int part = 0; part < 32; part++) word[32*part +: 32] = $urandom;
    return word;
  endfunction

  task automatic run(bit x8);
    int spacing = x8 ? 4 : 2;
    int half1_read = x8 ? 6 : 5;
    int patch_cycle = x8 ? 10 : 8;
    int last;
    int now = 0;
    logic [1023:0] word;

    // back-to-back flits with an occasional idle cycle
    for (int flit = 0; flit < FLITS; flit++) begin
      start[flit] = now;
      now += spacing + (($urandom % 9) == 0 ? 1 : 0);
      mode[flit] = 2'($urandom % 4);
      word = random_word();
      beat_bytes[flit] = word[111:0];
      for (int half = 0; half < 2; half++) begin
        mask[flit][half] = random_word();
        if ($urandom % 4 == 0) begin
          mask[flit][half] = '0;
          mask[flit][half][$urandom % 1024] = 1'b1;
        end
      end
    end
    last = start[FLITS-1] + patch_cycle + 2;

    for (int cycle = 0; cycle < last; cycle++) begin
      @(negedge clk);
      read_use = 1'b0;
      read_half = 1'($urandom);
      read_mode = 2'($urandom);
      read_data = random_word();
      patch_valid = 1'b0;
      patch_mode = 2'($urandom);
      word = random_word();
      patch_in = word[111:0];
      for (int flit = 0; flit < FLITS; flit++) begin
        bit injected = mode[flit] >= 2'd2;
        if (cycle == start[flit] + 4 || cycle == start[flit] + half1_read) begin
          read_half = cycle != start[flit] + 4;
          read_use = injected;
          read_mode = mode[flit];
          read_data = mask[flit][read_half];
        end
        if (cycle == start[flit] + patch_cycle) begin
          patch_valid = injected;
          patch_mode = mode[flit];
          patch_in = beat_bytes[flit];
          #0.1;
          if (patch_out === expected_patch(flit)) begin
            passed++;
          end else begin
            failed++;
            $display("flit %0d mode %0d x8 %0d: patch %h, expected %h", flit, mode[flit], x8, patch_out,
                     expected_patch(flit));
          end
        end
      end
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    run(1'b0);
    run(1'b1);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "check delta patch differs from the check fields computed from scratch");
    end
    $finish;
  end

endmodule
