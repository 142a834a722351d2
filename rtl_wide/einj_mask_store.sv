module einj_mask_store (
  input  logic          clk,
  input  logic          rst,
  input  logic          read_en,
  input  logic [7:0]    read_addr,
  output logic [1023:0] bank_rdata,
  input  logic          csr_req,
  input  logic          csr_we,
  input  logic [2:0]    csr_bank,
  input  logic [7:0]    csr_addr,
  input  logic [1:0]    csr_word,
  input  logic [127:0]  csr_wdata,
  output logic [31:0]   csr_rdata,
  input  logic          bist_active,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic          bist_data
);

  logic [2:0]   csr_bank_q;
  logic [1:0]   csr_word_q;
  logic         csr_read_q;
  logic [127:0] csr_bank_rdata;
  logic         bist_bit;

  assign bist_bit = bist_active && bist_data;

  // macro j holds bank column 2j in its lower column and 2j+1 in its upper column
  for (genvar j = 0; j < 4; j++) begin : g_macro
    logic         csr_select;
    logic         write_q;
    logic         upper_q;
    logic [1:0]   take_read;
    logic [1:0]   take_staged;
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [255:0] wdata;
    logic [255:0] rdata;

    // a register write reads the macro at its action and writes the word back in the next cycle.
    // Neither flop has a reset, so that a write cycle under a core reset still completes.
    assign csr_select = csr_req && csr_bank[2:1] == j;

    always_ff @(posedge clk) begin
      write_q <= csr_select && csr_we;
      if (csr_select) begin
        upper_q <= csr_bank[0];
      end
    end

    // column selects, resting on the staged bits
    assign take_read[0] = !bist_active && write_q && upper_q;
    assign take_read[1] = !bist_active && write_q && !upper_q;
    assign take_staged = {2{!bist_active}} & ~take_read;

    // one merge cell for each wd_in pin
    for (genvar column = 0; column < 2; column++) begin : g_column
      assign wdata[128*column +: 128] = {128{take_staged[column]}} & csr_wdata
                                      | {128{take_read[column]}} & rdata[128*column +: 128]
                                      | {128{bist_bit}};
    end

    // register access, then the datapath read, behind the bist mux
    assign ce = bist_active ? bist_ce : read_en || csr_select || write_q;
    assign we = bist_active ? bist_we : write_q;
    assign addr = bist_active ? bist_addr : csr_req || write_q ? csr_addr : read_addr;

    einj_sram_256x256 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata)
    );

    assign bank_rdata[256*j +: 256] = rdata;

`ifndef SYNTHESIS
    // read-modify-write alone in both cycles, on the address and staged bits of its read
    rmw_read_alone: assert property (@(posedge clk) csr_select && csr_we |-> !read_en && !bist_active)
      else $error("mask store: datapath read or bist in the read cycle of macro %0d", j);
    rmw_write_alone: assert property (@(posedge clk) write_q |-> !read_en && !bist_active && !csr_req)
      else $error("mask store: datapath read, bist or register access in the write cycle of macro %0d", j);
    rmw_write_held: assert property (@(posedge clk) write_q |-> $stable(csr_addr) && $stable(csr_wdata))
      else $error("mask store: address or staged bits changed in the write cycle of macro %0d", j);
`endif
  end

  // register read back
  always_ff @(posedge clk) begin
    if (rst) begin
      csr_bank_q <= 3'd0;
      csr_word_q <= 2'd0;
      csr_read_q <= 1'b0;
    end else begin
      csr_read_q <= csr_req && !csr_we;
      if (csr_req) begin
        csr_bank_q <= csr_bank;
        csr_word_q <= csr_word;
      end
    end
  end

  assign csr_bank_rdata = bank_rdata[128*csr_bank_q +: 128];

  // the selected word is taken in the one cycle in which the read data is valid,
  // so the wide bank mux and the way to the register port are timed in separate cycles
  always_ff @(posedge clk) begin
    if (csr_read_q) begin
      csr_rdata <= csr_bank_rdata[32*csr_word_q +: 32];
    end
  end

endmodule
