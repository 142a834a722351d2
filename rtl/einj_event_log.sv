module einj_event_log (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        inj_start,
  input  logic        flit_done,
  input  logic        align_error,
  input  logic        decision_valid,
  input  logic        decision_inject,
  input  logic [1:0]  decision_mode,
  input  logic [6:0]  decision_mask,
  input  logic [15:0] decision_sequence,
  input  logic        clear_flit_count,
  input  logic        clear_inject_count,
  input  logic        clear_align_error_count,
  output logic [31:0] flit_count,
  output logic [31:0] inject_count,
  output logic [31:0] align_error_count,
  output logic [8:0]  log_count,
  output logic        log_full,
  input  logic        csr_req,
  input  logic [7:0]  csr_addr,
  output logic [31:0] log_rdata,
  output logic [31:0] csr_rdata,
  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data
);

  logic injected;

  assign injected = decision_valid && decision_inject;

  // counters, clocked only when they change
  logic flit_clk;
  logic inject_clk;
  logic align_error_clk;

  einj_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (rst || clear_flit_count || flit_done),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  einj_clock_gate u_inject_gate (
    .clk         (clk),
    .enable      (rst || clear_inject_count || injected),
    .test_enable (scan_en),
    .gated_clk   (inject_clk)
  );

  einj_clock_gate u_align_error_gate (
    .clk         (clk),
    .enable      (rst || clear_align_error_count || align_error),
    .test_enable (scan_en),
    .gated_clk   (align_error_clk)
  );

  always_ff @(posedge flit_clk) begin
    if (rst || clear_flit_count) begin
      flit_count <= 32'd0;
    end else if (flit_done) begin
      flit_count <= flit_count + 32'd1;
    end
  end

  always_ff @(posedge inject_clk) begin
    if (rst || clear_inject_count) begin
      inject_count <= 32'd0;
    end else if (injected) begin
      inject_count <= inject_count + 32'd1;
    end
  end

  always_ff @(posedge align_error_clk) begin
    if (rst || clear_align_error_count) begin
      align_error_count <= 32'd0;
    end else if (align_error) begin
      align_error_count <= align_error_count + 32'd1;
    end
  end

  // log entries
  logic        log_write;
  logic        write_q;
  logic [7:0]  write_addr_q;
  logic [24:0] write_data_q;

  assign log_write = injected && !log_count[8] && !inj_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      log_count <= 9'd0;
      write_q <= 1'b0;
    end else begin
      write_q <= log_write;
      if (inj_start) begin
        log_count <= 9'd0;
      end else if (log_write) begin
        log_count <= log_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (log_write) begin
      write_addr_q <= log_count[7:0];
      write_data_q <= {decision_mode, decision_mask, decision_sequence};
    end
  end

  assign log_full = log_count[8];

  // log sram port
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [31:0] sram_wdata;

  always_comb begin
    if (bist_active) begin
      sram_ce = bist_ce;
      sram_we = bist_we;
      sram_addr = bist_addr;
      sram_wdata = {32{bist_data}};
    end else if (csr_req) begin
      sram_ce = 1'b1;
      sram_we = 1'b0;
      sram_addr = csr_addr;
      sram_wdata = {7'b0, write_data_q};
    end else begin
      sram_ce = write_q;
      sram_we = write_q;
      sram_addr = write_addr_q;
      sram_wdata = {7'b0, write_data_q};
    end
  end

  einj_sram_256x32 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (log_rdata)
  );

  // register read back, taken in the cycle after the read
  logic csr_read_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      csr_read_q <= 1'b0;
    end else begin
      csr_read_q <= csr_req;
    end
  end

  always_ff @(posedge clk) begin
    if (csr_read_q) begin
      csr_rdata <= log_rdata;
    end
  end

endmodule
