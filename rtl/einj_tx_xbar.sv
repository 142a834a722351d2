module einj_tx_xbar #(
  parameter int XBAR_SOURCES = 4
) (
  input  logic [1023:0] beat,
  input  logic          x8,
  input  logic          reversed,
  input  logic          odd_quarter,
  output logic [1023:0] lanes
);

  localparam bit NARROW = XBAR_SOURCES >= 4;

  logic       narrow;
  logic [1:0] select;
  logic       low_used;
  logic       high_used;

  assign narrow = NARROW && x8;
  assign select = narrow ? {1'b1, odd_quarter} : {1'b0, reversed};

  // x8 drives lanes 0..7 (normal) or 8..15 (reversed) and zeros the rest
  assign low_used = !narrow || !reversed;
  assign high_used = !narrow || reversed;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    localparam int NARROW_LANE = lane < 8 ? lane : 15 - lane;

    logic used;

    assign used = lane < 8 ? low_used : high_used;

    for (genvar slot = 0; slot < 8; slot++) begin : g_byte
      logic [7:0] source [4];

      assign source[0] = beat[8*(16*slot + lane) +: 8];
      assign source[1] = beat[8*(16*slot + 15 - lane) +: 8];
      assign source[2] = beat[8*(8*slot + NARROW_LANE) +: 8];
      assign source[3] = beat[8*(64 + 8*slot + NARROW_LANE) +: 8];

      assign lanes[64*lane + 8*slot +: 8] = source[select] & {8{used}};
    end
  end

endmodule
