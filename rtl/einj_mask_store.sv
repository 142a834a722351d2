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

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic         csr_select;
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [127:0] wdata;

    // register access, then the datapath read, behind the bist mux
    assign csr_select = csr_req && csr_bank == bank;
    assign ce = bist_active ? bist_ce : read_en || csr_select;
    assign we = bist_active ? bist_we : csr_select && csr_we;
    assign addr = bist_active ? bist_addr : csr_req ? csr_addr : read_addr;
    assign wdata = bist_active ? {128{bist_data}} : csr_wdata;

    einj_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (bank_rdata[128*bank +: 128])
    );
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
