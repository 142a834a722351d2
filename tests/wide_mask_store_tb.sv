`timescale 1ns/1ps

module wide_mask_store_tb;

  localparam int ADDRESSES = 12;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          read_en = 1'b0;
  logic [7:0]    read_addr = '0;
  logic [1023:0] bank_rdata;
  logic          csr_req = 1'b0;
  logic          csr_we = 1'b0;
  logic [2:0]    csr_bank = '0;
  logic [7:0]    csr_addr = '0;
  logic [1:0]    csr_word = '0;
  logic [127:0]  csr_wdata = '0;
  logic [31:0]   csr_rdata;
  logic          bist_active = 1'b0;
  logic          bist_ce = 1'b0;
  logic          bist_we = 1'b0;
  logic [7:0]    bist_addr = '0;
  logic          bist_data = 1'b0;

  int passed = 0;
  int failed = 0;

  // expected contents, by bank column and address, with a flag for words that hold known data
  logic [127:0] expected [8][256];
  bit           known [8][256];

  einj_mask_store dut (
    .clk         (clk),
    .rst         (rst),
    .read_en     (read_en),
    .read_addr   (read_addr),
    .bank_rdata  (bank_rdata),
    .csr_req     (csr_req),
    .csr_we      (csr_we),
    .csr_bank    (csr_bank),
    .csr_addr    (csr_addr),
    .csr_word    (csr_word),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data)
  );

  always #0.5 clk = ~clk;

  // pins and write flag of each macro
  logic [255:0] macro_wdata [4];
  logic [255:0] macro_rdata [4];
  logic [2:0]   macro_control [4];

  assign macro_control[0] = {dut.g_macro[0].write_q, dut.g_macro[0].ce, dut.g_macro[0].we};
  assign macro_control[1] = {dut.g_macro[1].write_q, dut.g_macro[1].ce, dut.g_macro[1].we};
  assign macro_control[2] = {dut.g_macro[2].write_q, dut.g_macro[2].ce, dut.g_macro[2].we};
  assign macro_control[3] = {dut.g_macro[3].write_q, dut.g_macro[3].ce, dut.g_macro[3].we};

  assign macro_wdata[0] = dut.g_macro[0].wdata;
  assign macro_wdata[1] = dut.g_macro[1].wdata;
  assign macro_wdata[2] = dut.g_macro[2].wdata;
  assign macro_wdata[3] = dut.g_macro[3].wdata;
  assign macro_rdata[0] = dut.g_macro[0].rdata;
  assign macro_rdata[1] = dut.g_macro[1].rdata;
  assign macro_rdata[2] = dut.g_macro[2].rdata;
  assign macro_rdata[3] = dut.g_macro[3].rdata;

  function automatic void check(bit condition, string text);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, text);
    end
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // a bad input named by +bad, to see the assertions fire
  string bad = "";

  // register write of word 3: the action cycle, then the write cycle, with the request held as the
  // register block holds it. reset_in_write asserts the core reset from the action on.
  task automatic write_column(int column, int address, logic [127:0] data, bit reset_in_write = 1'b0);
    @(negedge clk);
    csr_req = 1'b1;
    csr_we = 1'b1;
    csr_bank = 3'(column);
    csr_addr = 8'(address);
    csr_word = 2'd3;
    csr_wdata = data;
    if (reset_in_write) begin
      rst = 1'b1;
    end
    if (bad == "read_in_read") begin
      read_en = 1'b1;
    end
    if (bad == "bist_in_read") begin
      bist_active = 1'b1;
    end

    @(negedge clk);
    csr_req = 1'b0;
    read_en = 1'b0;
    bist_active = 1'b0;
    if (bad == "read_in_write") begin
      read_en = 1'b1;
    end
    if (bad == "bist_in_write") begin
      bist_active = 1'b1;
    end
    if (bad == "access_in_write") begin
      csr_req = 1'b1;
      csr_we = 1'b0;
    end
    if (bad == "data_in_write") begin
      csr_wdata = ~data;
    end

    @(negedge clk);
    csr_req = 1'b0;
    read_en = 1'b0;
    bist_active = 1'b0;
    csr_wdata = data;
    if (reset_in_write) begin
      repeat (3) @(negedge clk);
      rst = 1'b0;
    end
    repeat (2) @(negedge clk);
    expected[column][address] = data;
    known[column][address] = 1'b1;
  endtask

  // register read of one word, compared with the expected contents
  task automatic read_register(int column, int address, int word);
    @(negedge clk);
    csr_req = 1'b1;
    csr_we = 1'b0;
    csr_bank = 3'(column);
    csr_addr = 8'(address);
    csr_word = 2'(word);
    @(negedge clk);
    csr_req = 1'b0;
    @(negedge clk);
    check(csr_rdata === expected[column][address][32*word +: 32],
          $sformatf("register read of column %0d address %0d word %0d: %h, expected %h", column, address, word,
                    csr_rdata, expected[column][address][32*word +: 32]));
  endtask

  // datapath read of all eight columns
  task automatic read_datapath(int address);
    @(negedge clk);
    read_en = 1'b1;
    read_addr = 8'(address);
    @(negedge clk);
    read_en = 1'b0;
    for (int column = 0; column < 8; column++) begin
      if (known[column][address]) begin
        check(bank_rdata[128*column +: 128] === expected[column][address],
              $sformatf("datapath read of column %0d address %0d: %h, expected %h", column, address,
                        bank_rdata[128*column +: 128], expected[column][address]));
      end
    end
  endtask

  // every column at every test address, each column written after its neighbour in the macro,
  // so that each write must keep the other column of its word
  task automatic test_columns();
    for (int address = 0; address < ADDRESSES; address++) begin
      for (int column = 0; column < 8; column++) begin
        write_column(column, address, random_word());
      end
    end
    for (int address = 0; address < ADDRESSES; address++) begin
      for (int column = 7; column >= 0; column--) begin
        if ((address + column) % 3 == 0) begin
          write_column(column, address, random_word());
        end
      end
    end
    for (int address = 0; address < ADDRESSES; address++) begin
      read_datapath(address);
      for (int column = 0; column < 8; column++) begin
        read_register(column, address, (address + column) % 4);
      end
    end
  endtask

  // a write whose action has happened completes under a core reset
  task automatic test_reset_in_write();
    logic [127:0] data;
    for (int column = 0; column < 8; column++) begin
      data = random_word();
      write_column(column, 200 + column, data, 1'b1);
      for (int macro = 0; macro < 4; macro++) begin
        check(!$isunknown(macro_control[macro]),
              $sformatf("macro %0d: write flag, ce or we unknown after the reset", macro));
      end
      read_datapath(200 + column);
      read_register(column, 200 + column, 3);
    end
  endtask

  // datapath reads toggle rd_out every cycle, and the wd_in pins stay still
  task automatic test_still_pins();
    int wdata_changes;
    int rdata_changes;
    logic [255:0] last_wdata [4];
    logic [255:0] last_rdata [4];
    wdata_changes = 0;
    rdata_changes = 0;
    @(negedge clk);
    read_en = 1'b1;
    for (int macro = 0; macro < 4; macro++) begin
      last_wdata[macro] = macro_wdata[macro];
      last_rdata[macro] = macro_rdata[macro];
    end
    for (int cycle = 0; cycle < 64; cycle++) begin
      read_addr = 8'(cycle % ADDRESSES);
      @(negedge clk);
      for (int macro = 0; macro < 4; macro++) begin
        wdata_changes += $countones(macro_wdata[macro] ^ last_wdata[macro]);
        rdata_changes += $countones(macro_rdata[macro] ^ last_rdata[macro]);
        last_wdata[macro] = macro_wdata[macro];
        last_rdata[macro] = macro_rdata[macro];
      end
    end
    read_en = 1'b0;
    check(rdata_changes > 0, "datapath reads left rd_out still");
    check(wdata_changes == 0, $sformatf("%0d wd_in bit changes during datapath reads", wdata_changes));
  endtask

  // bist drives every wd_in pin with its data bit and reads every column
  task automatic test_bist();
    @(negedge clk);
    bist_active = 1'b1;
    for (int value = 0; value < 2; value++) begin
      bist_data = 1'(value);
      for (int address = 0; address < ADDRESSES; address++) begin
        bist_ce = 1'b1;
        bist_we = 1'b1;
        bist_addr = 8'(address);
        #0.1;
        for (int macro = 0; macro < 4; macro++) begin
          check(macro_wdata[macro] === {256{bist_data}}, $sformatf("bist data at the wd_in pins of macro %0d", macro));
        end
        @(negedge clk);
      end
      for (int address = 0; address < ADDRESSES; address++) begin
        bist_we = 1'b0;
        bist_addr = 8'(address);
        @(negedge clk);
        check(bank_rdata === {1024{bist_data}}, $sformatf("bist read of address %0d", address));
      end
    end
    bist_ce = 1'b0;
    bist_active = 1'b0;
    for (int column = 0; column < 8; column++) begin
      for (int address = 0; address < ADDRESSES; address++) begin
        expected[column][address] = '1;
      end
    end
    @(negedge clk);
  endtask

  initial begin
    if ($value$plusargs("bad=%s", bad)) begin
      $display("bad input: %s", bad);
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    if (bad != "") begin
      write_column(5, 7, random_word());
      // such a run fails by the mask store's assertions alone
      $finish;
    end

    test_reset_in_write();
    test_columns();
    test_still_pins();
    test_bist();
    test_columns();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "the wide mask store differs from the expected contents");
    end
    $finish;
  end

endmodule
