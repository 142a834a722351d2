module einj_mbist (
  input  logic          clk,
  input  logic          rst,
  input  logic          start,
  output logic          active,
  output logic          ce,
  output logic          we,
  output logic [7:0]    addr,
  output logic          data,
  input  logic [1023:0] bank_rdata,
  input  logic [31:0]   program_rdata,
  input  logic [31:0]   log_rdata,
  output logic          busy,
  output logic          done,
  output logic          fail,
  output logic [9:0]    result
);

  // march c- elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic       active_q;
  logic [2:0] element_q;
  logic [7:0] index_q;
  logic       second_q;

  logic       we_q;
  logic [7:0] addr_q;
  logic       data_q;

  // next operation
  logic       single;
  logic       last;
  logic [2:0] next_element;
  logic [7:0] next_index;
  logic       next_second;
  logic       next_write;
  logic       next_data;
  logic [7:0] next_addr;

  assign single = element_q == 3'd0 || element_q == 3'd5;
  assign last = element_q == 3'd5 && index_q == 8'd255;

  always_comb begin
    next_element = element_q;
    next_index = index_q;
    next_second = 1'b0;
    if (!single && !second_q) begin
      next_second = 1'b1;
    end else if (index_q == 8'd255) begin
      next_element = element_q + 3'd1;
      next_index = 8'd0;
    end else begin
      next_index = index_q + 8'd1;
    end
  end

  always_comb begin
    case (next_element)
      3'd0: begin
        next_write = 1'b1;
        next_data = 1'b0;
      end
      3'd1, 3'd3: begin
        next_write = next_second;
        next_data = next_second;
      end
      3'd2, 3'd4: begin
        next_write = next_second;
        next_data = !next_second;
      end
      default: begin
        next_write = 1'b0;
        next_data = 1'b0;
      end
    endcase
  end

  assign next_addr = next_element == 3'd3 || next_element == 3'd4 ? ~next_index : next_index;

  // sequencer, starting with w0 at address 0
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      we_q <= 1'b0;
    end else if (start) begin
      active_q <= 1'b1;
      we_q <= 1'b1;
    end else if (active_q && last) begin
      active_q <= 1'b0;
      we_q <= 1'b0;
    end else if (active_q) begin
      we_q <= next_write;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      element_q <= 3'd0;
      index_q <= 8'd0;
      second_q <= 1'b0;
      addr_q <= 8'd0;
      data_q <= 1'b0;
    end else if (active_q && !last) begin
      element_q <= next_element;
      index_q <= next_index;
      second_q <= next_second;
      addr_q <= next_addr;
      data_q <= next_data;
    end
  end

  assign active = active_q;
  // every cycle of the test is an access
  assign ce = active_q;
  assign we = we_q;
  assign addr = addr_q;
  assign data = data_q;

  // compare, one cycle after each read
  logic       check_q;
  logic       expect_q;
  logic [9:0] mismatch;
  logic [9:0] mismatch_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_q <= 1'b0;
    end else begin
      check_q <= active_q && !we_q;
    end
  end

  always_ff @(posedge clk) begin
    expect_q <= data_q;
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign mismatch[bank] = |(bank_rdata[128*bank +: 128] ^ {128{expect_q}});
  end

  assign mismatch[8] = |(program_rdata ^ {32{expect_q}});
  assign mismatch[9] = |(log_rdata ^ {32{expect_q}});

  always_ff @(posedge clk) begin
    if (rst) begin
      mismatch_q <= 10'd0;
    end else begin
      mismatch_q <= check_q ? mismatch : 10'd0;
    end
  end

  // result and drain of the compare pipeline
  logic [1:0] drain_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      result <= 10'd0;
      drain_q <= 2'd0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      result <= 10'd0;
      drain_q <= 2'd0;
    end else begin
      drain_q <= {drain_q[0], active_q && last};
      result <= result | mismatch_q;
      if (drain_q[1]) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  assign fail = |result;

endmodule
