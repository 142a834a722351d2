module einj_rx_xbar #(
  parameter int XBAR_SOURCES = 4
) (
  input  logic [1023:0] lanes,
  input  logic          x8,
  input  logic          reversed,
  output logic [1023:0] beat
);

  localparam bit NARROW = XBAR_SOURCES >= 4;

  logic [1:0] select;

  assign select = {NARROW && x8, reversed};

  // one 4:1 byte mux per beat position
  for (genvar position = 0; position < 128; position++) begin : g_position
    localparam int WIDE_LANE = position % 16;
    localparam int WIDE_BYTE = position / 16;
    localparam int NARROW_LANE = position % 8;
    localparam int NARROW_BYTE = (position % 64) / 8;

    logic [7:0] source [4];

    assign source[0] = lanes[64*WIDE_LANE + 8*WIDE_BYTE +: 8];
    assign source[1] = lanes[64*(15 - WIDE_LANE) + 8*WIDE_BYTE +: 8];
    assign source[2] = lanes[64*NARROW_LANE + 8*NARROW_BYTE +: 8];
    assign source[3] = lanes[64*(15 - NARROW_LANE) + 8*NARROW_BYTE +: 8];

    // x8 fills both halves, so the stage needs no quarter select
    assign beat[8*position +: 8] = source[select];
  end

endmodule
