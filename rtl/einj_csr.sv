module einj_csr #(
  parameter int XBAR_SOURCES = 4
) (
  input  logic         reg_clk,
  input  logic         reg_rst,
  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  input  logic         core_clk,
  input  logic         core_rst,
  output logic         inj_enable,
  output logic         inj_run,
  output logic         inj_start,
  output logic         cfg_x8,
  output logic         cfg_reversed,
  output logic         bist_start,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic [9:0]   bist_result,
  input  logic         program_end,
  input  logic         log_full,
  input  logic [31:0]  flit_count,
  input  logic [31:0]  inject_count,
  input  logic [31:0]  align_error_count,
  input  logic [8:0]   log_count,
  output logic         clear_flit_count,
  output logic         clear_inject_count,
  output logic         clear_align_error_count,
  output logic         mask_req,
  output logic         program_req,
  output logic         log_req,
  output logic         mem_we,
  output logic [2:0]   mem_bank,
  output logic [1:0]   mem_word,
  output logic [7:0]   mem_addr,
  output logic [127:0] mem_wdata,
  input  logic [31:0]  mask_rdata,
  input  logic [31:0]  program_rdata,
  input  logic [31:0]  log_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4549_4E4A;
  localparam bit X8_SUPPORTED = XBAR_SOURCES >= 4;

  localparam logic [1:0] REG_IDLE = 2'd0;
  localparam logic [1:0] REG_WAIT = 2'd1;
  localparam logic [1:0] REG_RESPOND = 2'd2;

  localparam logic [2:0] CORE_IDLE = 3'd0;
  localparam logic [2:0] CORE_DECODE = 3'd1;
  localparam logic [2:0] CORE_ISSUE = 3'd2;
  localparam logic [2:0] CORE_READ = 3'd3;
  localparam logic [2:0] CORE_LOAD = 3'd4;
  localparam logic [2:0] CORE_ACK = 3'd5;

  logic [1:0]  reg_state_q;
  logic        req_level_q;
  logic        req_we_q;
  logic [15:0] req_addr_q;
  logic [31:0] req_wdata_q;
  logic        csr_ack_q;
  logic [31:0] csr_rdata_q;
  logic        ack_level_sync;

  logic [2:0]  core_state_q;
  logic        ack_level_q;
  logic [31:0] ack_rdata_q;
  logic        req_level_sync;
  logic        access_we_q;
  logic [15:0] access_addr_q;
  logic [31:0] access_wdata_q;

  // reg_clk side

  einj_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (reg_clk),
    .rst      (reg_rst),
    .async_in (ack_level_q),
    .sync_out (ack_level_sync)
  );

  logic id_access;
  logic answer_id;
  logic issue_request;
  logic take_response;

  assign id_access = csr_addr == 16'h0000;
  assign answer_id = reg_state_q == REG_IDLE && csr_req && id_access;
  assign issue_request = reg_state_q == REG_IDLE && csr_req && !id_access && !ack_level_sync;
  assign take_response = reg_state_q == REG_WAIT && ack_level_sync;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_state_q <= REG_IDLE;
      req_level_q <= 1'b0;
      csr_ack_q <= 1'b0;
    end else begin
      case (reg_state_q)
        REG_IDLE: begin
          if (answer_id) begin
            csr_ack_q <= 1'b1;
            reg_state_q <= REG_RESPOND;
          end else if (issue_request) begin
            req_level_q <= 1'b1;
            reg_state_q <= REG_WAIT;
          end
        end
        REG_WAIT: begin
          if (ack_level_sync) begin
            req_level_q <= 1'b0;
            csr_ack_q <= 1'b1;
            reg_state_q <= REG_RESPOND;
          end
        end
        default: begin
          if (!csr_req) begin
            csr_ack_q <= 1'b0;
            reg_state_q <= REG_IDLE;
          end
        end
      endcase
    end
  end

  // held request, stable until the acknowledge arrives
  always_ff @(posedge reg_clk) begin
    if (issue_request) begin
      req_we_q <= csr_we;
      req_addr_q <= csr_addr;
      req_wdata_q <= csr_wdata;
    end
  end

  // response data
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      csr_rdata_q <= '0;
    end else if (answer_id) begin
      csr_rdata_q <= csr_we ? 32'h0 : ID_VALUE;
    end else if (take_response) begin
      csr_rdata_q <= ack_rdata_q;
    end
  end

  assign csr_ack = csr_ack_q;
  assign csr_rdata = csr_rdata_q;

  // core_clk side

  einj_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk      (core_clk),
    .rst      (core_rst),
    .async_in (req_level_q),
    .sync_out (req_level_sync)
  );

  logic start_access;

  assign start_access = core_state_q == CORE_IDLE && req_level_sync;

  always_ff @(posedge core_clk) begin
    if (start_access) begin
      access_we_q <= req_we_q;
      access_addr_q <= req_addr_q;
      access_wdata_q <= req_wdata_q;
    end
  end

  // address decode
  logic       register_page;
  logic [3:0] register_index;
  logic       program_window;
  logic       log_window;
  logic       mask_window;
  logic       memory_window;
  logic [1:0] mask_word;

  assign register_page = access_addr_q[15:4] == 12'h000;
  assign register_index = access_addr_q[3:0];
  assign program_window = access_addr_q[15:8] == 8'h01;
  assign log_window = access_addr_q[15:8] == 8'h02;
  assign mask_window = access_addr_q[15:13] == 3'b001;
  assign memory_window = program_window || log_window || mask_window;
  assign mask_word = access_addr_q[1:0];

  // register read data
  logic        inj_enable_q;
  logic        log_stop_q;
  logic        cfg_x8_q;
  logic        cfg_reversed_q;
  logic        refused_q;
  logic [31:0] register_rdata;

  always_comb begin
    register_rdata = '0;
    if (register_page) begin
      case (register_index)
        4'h1: register_rdata = {30'b0, log_stop_q, inj_enable_q};
        4'h2: register_rdata = {30'b0, cfg_reversed_q, cfg_x8_q};
        4'h4: register_rdata = {25'b0, log_full, program_end, refused_q, bist_fail, bist_done, bist_busy, inj_enable_q};
        4'h5: register_rdata = {22'b0, bist_result};
        4'h8: register_rdata = flit_count;
        4'h9: register_rdata = inject_count;
        4'hA: register_rdata = align_error_count;
        4'hB: register_rdata = {23'b0, log_count};
        default: register_rdata = '0;
      endcase
    end
  end

  // register writes and refusals
  logic decode;
  logic register_write;
  logic enable_write;
  logic enable_refused;
  logic enable_rise;
  logic link_write;
  logic link_refused;
  logic bist_write;
  logic bist_refused;
  logic status_clear;
  logic memory_locked;
  logic memory_refused;
  logic memory_access;
  logic staging_write;
  logic mask_access;
  logic program_access;
  logic log_access;

  assign decode = core_state_q == CORE_DECODE;
  assign register_write = decode && access_we_q && register_page;
  assign enable_write = register_write && register_index == 4'h1;
  assign enable_refused = enable_write && access_wdata_q[0] && bist_busy;
  assign enable_rise = enable_write && access_wdata_q[0] && !bist_busy && !inj_enable_q;
  assign link_write = register_write && register_index == 4'h2;
  assign link_refused = link_write && inj_enable_q;
  assign bist_write = register_write && register_index == 4'h3 && access_wdata_q[0];
  assign bist_refused = bist_write && (inj_enable_q || bist_busy);
  assign status_clear = register_write && register_index == 4'h4 && access_wdata_q[4];

  assign memory_locked = inj_enable_q || bist_busy;
  assign memory_refused = decode && memory_window && memory_locked;
  assign memory_access = decode && memory_window && !memory_locked;
  assign staging_write = memory_access && mask_window && access_we_q && mask_word != 2'd3;
  assign mask_access = memory_access && mask_window && !staging_write;
  assign program_access = memory_access && program_window;
  assign log_access = memory_access && log_window && !access_we_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      inj_enable_q <= 1'b0;
      log_stop_q <= 1'b0;
      inj_start <= 1'b0;
      cfg_x8_q <= 1'b0;
      cfg_reversed_q <= 1'b0;
      bist_start <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      inj_start <= enable_rise;
      bist_start <= bist_write && !bist_refused;

      if (enable_write && !enable_refused) begin
        inj_enable_q <= access_wdata_q[0];
        log_stop_q <= access_wdata_q[1];
      end

      if (link_write && !link_refused) begin
        cfg_x8_q <= access_wdata_q[0] && X8_SUPPORTED;
        cfg_reversed_q <= access_wdata_q[1];
      end

      if (enable_refused || link_refused || bist_refused || memory_refused) begin
        refused_q <= 1'b1;
      end else if (status_clear) begin
        refused_q <= 1'b0;
      end
    end
  end

  // a written counter clears at the write's action, as every register loads
  assign clear_flit_count = register_write && register_index == 4'h8;
  assign clear_inject_count = register_write && register_index == 4'h9;
  assign clear_align_error_count = register_write && register_index == 4'hA;

  assign inj_enable = inj_enable_q;

  // a full log holds the scheduler while LOG_STOP is set; LOG_COUNT counts each
  // injection before the next flit can be decided, so no decision slips past
  assign inj_run = inj_enable_q && !(log_stop_q && log_full);
  assign cfg_x8 = cfg_x8_q;
  assign cfg_reversed = cfg_reversed_q;

  // memory requests
  logic [95:0] staging_q;

  always_ff @(posedge core_clk) begin
    if (staging_write) begin
      case (mask_word)
        2'd0: staging_q[31:0] <= access_wdata_q;
        2'd1: staging_q[63:32] <= access_wdata_q;
        default: staging_q[95:64] <= access_wdata_q;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      mask_req <= 1'b0;
      program_req <= 1'b0;
      log_req <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mask_req <= mask_access;
      program_req <= program_access;
      log_req <= log_access;
      if (memory_access) begin
        mem_we <= access_we_q;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (memory_access) begin
      mem_bank <= access_addr_q[4:2];
      mem_word <= mask_word;
      mem_addr <= mask_window ? access_addr_q[12:5] : access_addr_q[7:0];
      mem_wdata <= mask_window ? {access_wdata_q, staging_q} : {96'b0, access_wdata_q};
    end
  end

  // memory read data, registered by its unit two cycles after the request
  logic [31:0] memory_rdata;

  always_comb begin
    if (mask_window) begin
      memory_rdata = mask_rdata;
    end else if (program_window) begin
      memory_rdata = program_rdata;
    end else begin
      memory_rdata = log_rdata;
    end
  end

  // core state and acknowledge
  logic issue_memory;

  assign issue_memory = mask_access || program_access || log_access;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_state_q <= CORE_IDLE;
      ack_level_q <= 1'b0;
    end else begin
      case (core_state_q)
        CORE_IDLE: begin
          if (req_level_sync) begin
            core_state_q <= CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          if (issue_memory) begin
            core_state_q <= CORE_ISSUE;
          end else begin
            ack_level_q <= 1'b1;
            core_state_q <= CORE_ACK;
          end
        end
        CORE_ISSUE: begin
          core_state_q <= CORE_READ;
        end
        CORE_READ: begin
          core_state_q <= CORE_LOAD;
        end
        CORE_LOAD: begin
          ack_level_q <= 1'b1;
          core_state_q <= CORE_ACK;
        end
        default: begin
          if (!req_level_sync) begin
            ack_level_q <= 1'b0;
            core_state_q <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // read data held from acknowledge until the request falls
  always_ff @(posedge core_clk) begin
    if (decode && !issue_memory) begin
      ack_rdata_q <= access_we_q ? 32'h0 : register_rdata;
    end else if (core_state_q == CORE_LOAD) begin
      ack_rdata_q <= access_we_q ? 32'h0 : memory_rdata;
    end
  end

endmodule
