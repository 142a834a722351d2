module einj_beat_control (
  input  logic       clk,
  input  logic       rst,
  input  logic       rx_valid,
  input  logic       rx_flit_start,
  output logic       beat_valid,
  output logic       beat_start,
  input  logic       beat_x8,
  input  logic       beat_reversed,
  input  logic [1:0] beat_index,
  input  logic [1:0] beat_tag,
  input  logic       beat_in_flit,
  input  logic       truncate,
  input  logic [1:0] flit_beats,
  input  logic       inj_enable,
  input  logic       decision_valid,
  input  logic       decision_inject,
  input  logic [1:0] decision_mode,
  input  logic [6:0] decision_mask,
  input  logic [1:0] decision_tag,
  input  logic [6:0] mask_index,
  output logic [7:0] stage_valid,
  output logic       read_en,
  output logic [7:0] read_addr,
  output logic       apply_data,
  output logic       apply_crc,
  output logic       apply_fec,
  output logic       read_use,
  output logic       read_half,
  output logic [1:0] read_mode,
  output logic       patch_valid,
  output logic [1:0] patch_mode,
  output logic       egress_x8,
  output logic       egress_reversed,
  output logic       egress_odd_quarter,
  output logic       tx_valid,
  output logic       tx_flit_start
);

  logic [8:0] valid_q;
  logic [8:0] start_q;
  logic [7:1] x8_q;
  logic [7:1] reversed_q;
  logic [1:0] index_q [1:7];
  logic [1:0] tag_q [1:7];
  logic [4:1] in_flit_q;
  logic       read_done_q;
  logic [3:0] table_inject_q;
  logic [1:0] table_mode_q [4];
  logic [6:0] table_mask_q [4];
  logic       read_bypass;
  logic       read_inject;
  logic [6:0] read_mask;
  logic       first_quarter;
  logic       xor_bypass;
  logic       xor_inject;
  logic [1:0] xor_mode;
  logic       xor_half;
  logic       apply;
  logic       patch_inject;
  logic [1:0] patch_last;

  // valid and flit start, S0 to S8
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      start_q <= '0;
    end else begin
      valid_q <= {valid_q[7:0], rx_valid};
      start_q <= {start_q[7:0], rx_flit_start};
    end
  end

  assign beat_valid = valid_q[0];
  assign beat_start = start_q[0];
  assign stage_valid = valid_q[7:0];
  assign tx_valid = valid_q[8];
  assign tx_flit_start = start_q[8];

  // sideband, S1 to S7
  always_ff @(posedge clk) begin
    x8_q[1] <= beat_x8;
    reversed_q[1] <= beat_reversed;
    index_q[1] <= beat_index;
    tag_q[1] <= beat_tag;
    for (int stage = 2; stage <= 7; stage++) begin
      x8_q[stage] <= x8_q[stage-1];
      reversed_q[stage] <= reversed_q[stage-1];
      index_q[stage] <= index_q[stage-1];
      tag_q[stage] <= tag_q[stage-1];
    end
  end

  // a strobe error cuts the flit whose first beats are already in S1..S3,
  // so those beats lose their flit before they reach the xor in S4
  always_ff @(posedge clk) begin
    in_flit_q[1] <= beat_in_flit;
    in_flit_q[2] <= in_flit_q[1] && !truncate;
    in_flit_q[3] <= in_flit_q[2] && !(truncate && flit_beats >= 2'd2);
    in_flit_q[4] <= in_flit_q[3] && !(truncate && flit_beats == 2'd3);
  end

  // decision table, one entry per flit tag
  always_ff @(posedge clk) begin
    if (rst) begin
      table_inject_q <= '0;
    end else if (decision_valid) begin
      table_inject_q[decision_tag] <= decision_inject;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_valid) begin
      table_mode_q[decision_tag] <= decision_mode;
      table_mask_q[decision_tag] <= decision_mask;
    end
  end

  // bank read in S3
  assign read_bypass = decision_valid && decision_tag == tag_q[3];
  assign read_inject = read_bypass ? decision_inject : table_inject_q[tag_q[3]];
  assign read_mask = read_bypass ? decision_mask : table_mask_q[tag_q[3]];

  // the first x8 quarter reaches S3 before its flit is decided
  assign first_quarter = x8_q[3] && index_q[3] == 2'd0;

  assign read_en = valid_q[3] && (inj_enable || read_inject);
  assign read_addr[7:1] = first_quarter ? mask_index : read_mask;
  assign read_addr[0] = x8_q[3] ? index_q[3][1] : index_q[3][0];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done_q <= 1'b0;
    end else begin
      read_done_q <= read_en;
    end
  end

  // xor in S4
  assign xor_bypass = decision_valid && decision_tag == tag_q[4];
  assign xor_inject = xor_bypass ? decision_inject : table_inject_q[tag_q[4]];
  assign xor_mode = xor_bypass ? decision_mode : table_mode_q[tag_q[4]];
  assign xor_half = x8_q[4] ? index_q[4][1] : index_q[4][0];
  assign apply = valid_q[4] && in_flit_q[4] && read_done_q && xor_inject;

  // modes 2 and 3 recompute the check fields, so their mask bits are dropped
  assign apply_data = apply;
  assign apply_crc = apply && !(xor_half && xor_mode == 2'd3);
  assign apply_fec = apply && !(xor_half && xor_mode[1]);

  assign read_use = apply && xor_mode[1] && !(x8_q[4] && index_q[4][0]);
  assign read_half = xor_half;
  assign read_mode = xor_mode;

  // patch in S7, on the last beat of the flit
  assign patch_inject = table_inject_q[tag_q[7]];
  assign patch_mode = table_mode_q[tag_q[7]];
  assign patch_last = x8_q[7] ? 2'd3 : 2'd1;
  assign patch_valid = valid_q[7] && index_q[7] == patch_last && patch_inject && patch_mode[1];

  assign egress_x8 = x8_q[7];
  assign egress_reversed = reversed_q[7];
  assign egress_odd_quarter = index_q[7][0];

endmodule
