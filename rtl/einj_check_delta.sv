module einj_check_delta (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          read_use,
  input  logic          read_half,
  input  logic [1:0]    read_mode,
  input  logic [1023:0] read_data,
  input  logic          patch_valid,
  input  logic [1:0]    patch_mode,
  input  logic [111:0]  patch_in,
  output logic [111:0]  patch_out
);

  import einj_code_pkg::*;

  logic [COLUMN_OUTPUTS-1:0] partial [BANKS];
  logic                      partial_valid;
  logic                      partial_half;
  logic [1:0]                partial_mode;
  logic                      delta_valid;
  logic [1:0]                delta_mode;

  // column partials, one matrix per bank for both halves
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_column
    logic [COLUMN_INPUTS-1:0]          column_in;
    logic [COLUMN_INPUTS+COLUMN_OPS:0] term /* verilator split_var */;
    logic [COLUMN_OUTPUTS-1:0]         column_sum;
    logic [COLUMN_OUTPUTS-1:0]         partial_q;
    logic                              column_clk;

    // one bank's schedule, selected once
    localparam logic [COLUMN_OPS-1:0][COLUMN_SIGNAL_BITS-1:0] BANK_OP_A = COLUMN_OP_A[bank];
    localparam logic [COLUMN_OPS-1:0][COLUMN_SIGNAL_BITS-1:0] BANK_OP_B = COLUMN_OP_B[bank];
    localparam logic [COLUMN_OUTPUTS-1:0][COLUMN_SIGNAL_BITS-1:0] BANK_OUT = COLUMN_OUT[bank];
    localparam int BANK_OP_COUNT = int'(COLUMN_OP_COUNT[bank]);

    // half 1 check-field bytes stay out of the column sums
    assign column_in = read_data[COLUMN_INPUTS*bank +: COLUMN_INPUTS]
                       & ~(CHECK_FIELD_BITS[bank] & {COLUMN_INPUTS{read_half}});

    assign term[COLUMN_INPUTS-1:0] = column_in;
    assign term[COLUMN_INPUTS] = 1'b0;

    for (genvar op = 0; op < COLUMN_OPS; op++) begin : g_op
      if (op < BANK_OP_COUNT) begin : g_xor
        localparam int SOURCE_A = int'(BANK_OP_A[op]);
        localparam int SOURCE_B = int'(BANK_OP_B[op]);
        assign term[COLUMN_INPUTS+1+op] = term[SOURCE_A] ^ term[SOURCE_B];
      end else begin : g_unused
        assign term[COLUMN_INPUTS+1+op] = 1'b0;
      end
    end

    for (genvar row = 0; row < COLUMN_OUTPUTS; row++) begin : g_row
      localparam int SOURCE = int'(BANK_OUT[row]);
      assign column_sum[row] = term[SOURCE];
    end

    einj_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (read_use),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      partial_q <= column_sum;
    end

    assign partial[bank] = partial_q;
  end

  // mask crc field for mode 2
  logic [CRC_BITS-1:0] field_in;
  logic [CRC_BITS-1:0] field_q;
  logic                field_enable;
  logic                field_clk;

  for (genvar bit_index = 0; bit_index < CRC_BITS; bit_index++) begin : g_field
    assign field_in[bit_index] = read_data[CRC_FIELD_SOURCE[bit_index]];
  end

  assign field_enable = read_use & read_half;

  einj_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (field_enable),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    field_q <= field_in;
  end

  // stage control
  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      partial_half <= 1'b0;
      partial_mode <= 2'd0;
      delta_valid <= 1'b0;
      delta_mode <= 2'd0;
    end else begin
      partial_valid <= read_use;
      if (read_use) begin
        partial_half <= read_half;
        partial_mode <= read_mode;
      end
      delta_valid <= partial_valid & partial_half;
      if (partial_valid & partial_half) begin
        delta_mode <= partial_mode;
      end
    end
  end

  // reduction over the banks
  logic [COLUMN_OUTPUTS-1:0] reduced;

  assign reduced = ((partial[0] ^ partial[1]) ^ (partial[2] ^ partial[3]))
                   ^ ((partial[4] ^ partial[5]) ^ (partial[6] ^ partial[7]));

  // position correction by half
  logic [CRC_BITS-1:0] crc_corrected [2];
  logic [FEC_BITS-1:0] fec_corrected [2];

  for (genvar half = 0; half < 2; half++) begin : g_correction
    logic [CRC_BITS+CRC_CORRECTION_OPS:0] crc_term /* verilator split_var */;
    logic [FEC_BITS+FEC_CORRECTION_OPS:0] fec_term /* verilator split_var */;

    localparam logic [CRC_CORRECTION_OPS-1:0][CRC_CORRECTION_SIGNAL_BITS-1:0] CRC_OP_A = CRC_CORRECTION_OP_A[half];
    localparam logic [CRC_CORRECTION_OPS-1:0][CRC_CORRECTION_SIGNAL_BITS-1:0] CRC_OP_B = CRC_CORRECTION_OP_B[half];
    localparam logic [CRC_BITS-1:0][CRC_CORRECTION_SIGNAL_BITS-1:0] CRC_OUT = CRC_CORRECTION_OUT[half];
    localparam int CRC_OP_COUNT = int'(CRC_CORRECTION_OP_COUNT[half]);
    localparam logic [FEC_CORRECTION_OPS-1:0][FEC_CORRECTION_SIGNAL_BITS-1:0] FEC_OP_A = FEC_CORRECTION_OP_A[half];
    localparam logic [FEC_CORRECTION_OPS-1:0][FEC_CORRECTION_SIGNAL_BITS-1:0] FEC_OP_B = FEC_CORRECTION_OP_B[half];
    localparam logic [FEC_BITS-1:0][FEC_CORRECTION_SIGNAL_BITS-1:0] FEC_OUT = FEC_CORRECTION_OUT[half];
    localparam int FEC_OP_COUNT = int'(FEC_CORRECTION_OP_COUNT[half]);

    assign crc_term[CRC_BITS-1:0] = reduced[CRC_BITS-1:0];
    assign crc_term[CRC_BITS] = 1'b0;

    for (genvar op = 0; op < CRC_CORRECTION_OPS; op++) begin : g_crc_op
      if (op < CRC_OP_COUNT) begin : g_xor
        localparam int SOURCE_A = int'(CRC_OP_A[op]);
        localparam int SOURCE_B = int'(CRC_OP_B[op]);
        assign crc_term[CRC_BITS+1+op] = crc_term[SOURCE_A] ^ crc_term[SOURCE_B];
      end else begin : g_unused
        assign crc_term[CRC_BITS+1+op] = 1'b0;
      end
    end

    for (genvar row = 0; row < CRC_BITS; row++) begin : g_crc_row
      localparam int SOURCE = int'(CRC_OUT[row]);
      assign crc_corrected[half][row] = crc_term[SOURCE];
    end

    assign fec_term[FEC_BITS-1:0] = reduced[COLUMN_OUTPUTS-1:CRC_BITS];
    assign fec_term[FEC_BITS] = 1'b0;

    for (genvar op = 0; op < FEC_CORRECTION_OPS; op++) begin : g_fec_op
      if (op < FEC_OP_COUNT) begin : g_xor
        localparam int SOURCE_A = int'(FEC_OP_A[op]);
        localparam int SOURCE_B = int'(FEC_OP_B[op]);
        assign fec_term[FEC_BITS+1+op] = fec_term[SOURCE_A] ^ fec_term[SOURCE_B];
      end else begin : g_unused
        assign fec_term[FEC_BITS+1+op] = 1'b0;
      end
    end

    for (genvar row = 0; row < FEC_BITS; row++) begin : g_fec_row
      localparam int SOURCE = int'(FEC_OUT[row]);
      assign fec_corrected[half][row] = fec_term[SOURCE];
    end
  end

  // half 0 sums
  logic [CRC_BITS-1:0] half0_crc_q;
  logic [FEC_BITS-1:0] half0_fec_q;
  logic                half0_enable;
  logic                half0_clk;

  assign half0_enable = partial_valid & ~partial_half;

  einj_clock_gate u_half0_gate (
    .clk         (clk),
    .enable      (half0_enable),
    .test_enable (scan_en),
    .gated_clk   (half0_clk)
  );

  always_ff @(posedge half0_clk) begin
    half0_crc_q <= crc_corrected[0];
    half0_fec_q <= fec_corrected[0];
  end

  // crc delta and mask fec partial
  logic [CRC_BITS-1:0] crc_delta_q;
  logic [FEC_BITS-1:0] fec_partial_q;
  logic                half1_enable;
  logic                half1_clk;

  assign half1_enable = partial_valid & partial_half;

  einj_clock_gate u_half1_gate (
    .clk         (clk),
    .enable      (half1_enable),
    .test_enable (scan_en),
    .gated_clk   (half1_clk)
  );

  always_ff @(posedge half1_clk) begin
    crc_delta_q <= half0_crc_q ^ crc_corrected[1];
    fec_partial_q <= half0_fec_q ^ fec_corrected[1];
  end

  // fec bytes of the crc field
  logic [CRC_BITS-1:0]                 crc_field;
  logic [CRC_BITS+CRC_TO_FEC_OPS:0]    field_term /* verilator split_var */;
  logic [FEC_BITS-1:0]                 field_fec;

  assign crc_field = (delta_mode == 2'd3) ? crc_delta_q : field_q;

  assign field_term[CRC_BITS-1:0] = crc_field;
  assign field_term[CRC_BITS] = 1'b0;

  for (genvar op = 0; op < CRC_TO_FEC_OPS; op++) begin : g_field_op
    if (op < CRC_TO_FEC_OP_COUNT) begin : g_xor
      localparam int SOURCE_A = int'(CRC_TO_FEC_OP_A[op]);
      localparam int SOURCE_B = int'(CRC_TO_FEC_OP_B[op]);
      assign field_term[CRC_BITS+1+op] = field_term[SOURCE_A] ^ field_term[SOURCE_B];
    end else begin : g_unused
      assign field_term[CRC_BITS+1+op] = 1'b0;
    end
  end

  for (genvar row = 0; row < FEC_BITS; row++) begin : g_field_row
    localparam int SOURCE = int'(CRC_TO_FEC_OUT[row]);
    assign field_fec[row] = field_term[SOURCE];
  end

  // fec delta
  logic [FEC_BITS-1:0] fec_delta_q;
  logic                delta_clk;

  einj_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (delta_valid),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    fec_delta_q <= fec_partial_q ^ field_fec;
  end

  // check-field patch
  logic crc_patch;
  logic fec_patch;

  assign crc_patch = patch_valid & (patch_mode == 2'd3);
  assign fec_patch = patch_valid & patch_mode[1];

  assign patch_out[CRC_BITS-1:0] = patch_in[CRC_BITS-1:0] ^ (crc_delta_q & {CRC_BITS{crc_patch}});
  assign patch_out[111:CRC_BITS] = patch_in[111:CRC_BITS] ^ (fec_delta_q & {FEC_BITS{fec_patch}});

endmodule
