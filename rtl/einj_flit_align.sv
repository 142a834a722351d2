module einj_flit_align (
  input  logic          clk,
  input  logic          rst,
  input  logic          beat_valid,
  input  logic          beat_start,
  input  logic [1023:0] beat_lanes,
  input  logic          link_x8,
  input  logic          link_reversed,
  output logic          beat_x8,
  output logic          beat_reversed,
  output logic [1:0]    beat_index,
  output logic [1:0]    beat_tag,
  output logic          beat_in_flit,
  output logic          truncate,
  output logic [1:0]    flit_beats,
  output logic          decide,
  output logic [7:0]    flit_type,
  output logic [1:0]    decision_tag,
  output logic [15:0]   decision_sequence,
  output logic          align_error
);

  logic [1:0]  position_q;
  logic        flit_x8_q;
  logic        flit_reversed_q;
  logic [1:0]  tag_q;
  logic        in_flit;
  logic [1:0]  last_position;
  logic        early_start;
  logic        missing_start;
  logic        idle_gap;
  logic [1:0]  tap_select;
  logic [23:0] dlp_source [4];
  logic [23:0] dlp_bytes;

  // beat position in the flit
  assign in_flit = position_q != 2'd0;
  assign last_position = flit_x8_q ? 2'd3 : 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      position_q <= 2'd0;
    end else if (beat_valid && beat_start) begin
      position_q <= 2'd1;
    end else if (!beat_valid || decide) begin
      position_q <= 2'd0;
    end else if (in_flit) begin
      position_q <= position_q + 2'd1;
    end
  end

  // strobe errors
  assign early_start = beat_valid && beat_start && in_flit;
  assign missing_start = beat_valid && !beat_start && !in_flit;
  assign idle_gap = !beat_valid && in_flit;
  assign align_error = early_start || missing_start || idle_gap;
  assign truncate = early_start || idle_gap;
  assign flit_beats = position_q;
  assign decide = beat_valid && !beat_start && in_flit && position_q == last_position;

  // link configuration, taken at flit start
  always_ff @(posedge clk) begin
    if (rst) begin
      flit_x8_q <= 1'b0;
      flit_reversed_q <= 1'b0;
    end else if (beat_valid && beat_start) begin
      flit_x8_q <= link_x8;
      flit_reversed_q <= link_reversed;
    end
  end

  assign beat_x8 = beat_start ? link_x8 : flit_x8_q;
  assign beat_reversed = beat_start ? link_reversed : flit_reversed_q;
  assign beat_index = beat_start ? 2'd0 : position_q;
  assign beat_in_flit = beat_valid && (beat_start || in_flit);

  // a cut flit keeps no tag: only complete flits move it on, so the
  // four decision table entries cover the four newest complete flits
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_q <= 2'd0;
    end else if (decide) begin
      tag_q <= tag_q + 2'd1;
    end
  end

  assign beat_tag = tag_q;

  // dlp bytes 236..238 from the last beat
  assign dlp_source[0] = {beat_lanes[64*14 + 48 +: 8], beat_lanes[64*13 + 48 +: 8], beat_lanes[64*12 + 48 +: 8]};
  assign dlp_source[1] = {beat_lanes[64*1 + 48 +: 8], beat_lanes[64*2 + 48 +: 8], beat_lanes[64*3 + 48 +: 8]};
  assign dlp_source[2] = {beat_lanes[64*6 + 40 +: 8], beat_lanes[64*5 + 40 +: 8], beat_lanes[64*4 + 40 +: 8]};
  assign dlp_source[3] = {beat_lanes[64*9 + 40 +: 8], beat_lanes[64*10 + 40 +: 8], beat_lanes[64*11 + 40 +: 8]};
  assign tap_select = {flit_x8_q, flit_reversed_q};
  assign dlp_bytes = dlp_source[tap_select];
  assign flit_type = dlp_bytes[7:0];

  always_ff @(posedge clk) begin
    if (decide) begin
      decision_tag <= tag_q;
      decision_sequence <= {dlp_bytes[15:8], dlp_bytes[23:16]};
    end
  end

endmodule
