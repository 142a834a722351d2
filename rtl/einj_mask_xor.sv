module einj_mask_xor (
  input  logic [1023:0] beat,
  input  logic [1023:0] bank_data,
  input  logic          apply_data,
  input  logic          apply_crc,
  input  logic          apply_fec,
  output logic [1023:0] result
);

  // bank data is in x16 normal lane order: position 16i + l is lane l, byte i
  for (genvar position = 0; position < 128; position++) begin : g_position
    localparam int BANK_BYTE = 8*(position % 16) + position / 16;

    logic apply;

    if (position >= 122) begin : g_fec
      assign apply = apply_fec;
    end else if (position >= 114) begin : g_crc
      assign apply = apply_crc;
    end else begin : g_data
      assign apply = apply_data;
    end

    assign result[8*position +: 8] = beat[8*position +: 8] ^ (bank_data[8*BANK_BYTE +: 8] & {8{apply}});
  end

endmodule
