module einj_sched (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        inj_enable,
  input  logic        inj_start,
  input  logic        decide,
  input  logic [7:0]  flit_type,
  output logic        decision_valid,
  output logic        decision_inject,
  output logic [1:0]  decision_mode,
  output logic [6:0]  decision_mask,
  output logic [6:0]  mask_index,
  output logic        program_end,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] program_rdata,
  output logic [31:0] csr_rdata,
  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data
);

  // the ring reads up to four entries ahead, so the entry after the current one is
  // loaded whenever a decision advances, with decisions two cycles apart and a read
  // taking two edges from issue to ring
  logic [1:0] head_q;
  logic [1:0] tail_q;
  logic [2:0] fill_q;
  logic [2:0] reserved_q;
  logic [8:0] fetch_index_q;
  logic       fetch_q;
  logic       fetch_past_q;
  logic [7:0] fetch_addr_q;
  logic       arrive_q;
  logic       arrive_past_q;
  logic [6:0] used_q;

  logic [31:0] entry [4];

  // current entry
  logic        loaded;
  logic        ready;
  logic [31:0] current;
  logic [6:0]  current_mask;
  logic [1:0]  current_mode;
  logic [6:0]  current_repeat;
  logic [7:0]  type_value;
  logic [7:0]  type_mask;

  assign loaded = fill_q != 3'd0;
  assign ready = fill_q >= 3'd2;
  assign current = loaded ? entry[head_q] : 32'h0;
  assign current_mask = current[6:0];
  assign current_mode = current[8:7];
  assign current_repeat = current[15:9];
  assign type_value = current[23:16];
  assign type_mask = current[31:24];

  // decision
  logic type_match;
  logic inject;
  logic advance;

  assign type_match = ((flit_type ^ type_value) & type_mask) == 8'h00;
  assign inject = decide && inj_enable && !inj_start && ready && current_mode != 2'd0 && type_match;
  assign advance = inject && used_q + 7'd1 == current_repeat;

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_valid <= 1'b0;
      decision_inject <= 1'b0;
      decision_mode <= 2'd0;
      decision_mask <= 7'd0;
    end else begin
      decision_valid <= decide;
      decision_inject <= inject;
      if (decide) begin
        decision_mode <= current_mode;
        decision_mask <= current_mask;
      end
    end
  end

  // registered for the long way to the bank address pins
  always_ff @(posedge clk) begin
    if (rst) begin
      mask_index <= 7'd0;
    end else begin
      mask_index <= current_mask;
    end
  end

  assign program_end = loaded && current_mode == 2'd0;

  // repeat count of the current entry
  always_ff @(posedge clk) begin
    if (rst || inj_start || advance) begin
      used_q <= 7'd0;
    end else if (inject) begin
      used_q <= used_q + 7'd1;
    end
  end

  // read ahead
  logic fetch_go;

  assign fetch_go = inj_enable && !inj_start && reserved_q != 3'd4;

  always_ff @(posedge clk) begin
    if (rst || inj_start) begin
      head_q <= 2'd0;
      tail_q <= 2'd0;
      fill_q <= 3'd0;
      reserved_q <= 3'd0;
      fetch_index_q <= 9'd0;
      fetch_q <= 1'b0;
      arrive_q <= 1'b0;
    end else begin
      fetch_q <= fetch_go;
      arrive_q <= fetch_q;
      reserved_q <= reserved_q + {2'b0, fetch_go} - {2'b0, advance};
      fill_q <= fill_q + {2'b0, arrive_q} - {2'b0, advance};
      if (advance) begin
        head_q <= head_q + 2'd1;
      end
      if (arrive_q) begin
        tail_q <= tail_q + 2'd1;
      end
      if (fetch_go && !fetch_index_q[8]) begin
        fetch_index_q <= fetch_index_q + 9'd1;
      end
    end
  end

  // past entry 255 the ring fills with mode 0
  always_ff @(posedge clk) begin
    if (fetch_go) begin
      fetch_addr_q <= fetch_index_q[7:0];
      fetch_past_q <= fetch_index_q[8];
    end
    if (fetch_q) begin
      arrive_past_q <= fetch_past_q;
    end
  end

  // entry ring
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic        slot_clk;
    logic [31:0] entry_q;

    einj_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrive_q && tail_q == slot),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry_q <= arrive_past_q ? 32'h0 : program_rdata;
    end

    assign entry[slot] = entry_q;
  end

  // program sram port
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [31:0] sram_wdata;

  always_comb begin
    if (bist_active) begin
      sram_ce = bist_ce;
      sram_we = bist_we;
      sram_addr = bist_addr;
    end else if (csr_req) begin
      sram_ce = 1'b1;
      sram_we = csr_we;
      sram_addr = csr_addr;
    end else begin
      sram_ce = fetch_q && !fetch_past_q;
      sram_we = 1'b0;
      sram_addr = fetch_addr_q;
    end
  end

  assign sram_wdata = bist_active ? {32{bist_data}} : csr_wdata;

  einj_sram_256x32 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (program_rdata)
  );

  // register read back, taken in the cycle after the read
  logic csr_read_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      csr_read_q <= 1'b0;
    end else begin
      csr_read_q <= csr_req && !csr_we;
    end
  end

  always_ff @(posedge clk) begin
    if (csr_read_q) begin
      csr_rdata <= program_rdata;
    end
  end

endmodule
