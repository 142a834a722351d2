module einj_beat_stage #(
  parameter bit LANE_ORDER = 1'b0
) (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          enable,
  input  logic [1023:0] d,
  output logic [1023:0] q
);

  // one clock gate per bank column: lanes 2k and 2k+1
  for (genvar column = 0; column < 8; column++) begin : g_column
    logic         column_clk;
    logic [127:0] column_d;
    logic [127:0] column_q;

    einj_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    for (genvar slot = 0; slot < 16; slot++) begin : g_byte
      localparam int POSITION = LANE_ORDER ? 16*column + slot : 16*(slot/2) + 2*column + slot%2;

      assign column_d[8*slot +: 8] = d[8*POSITION +: 8];
      assign q[8*POSITION +: 8] = column_q[8*slot +: 8];
    end

    always_ff @(posedge column_clk) begin
      column_q <= column_d;
    end
  end

endmodule
