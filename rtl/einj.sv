module einj #(
  parameter int XBAR_SOURCES = 4
) (
  input  logic          core_clk,
  input  logic          reg_clk,
  input  logic          core_rst_n,
  input  logic          reg_rst_n,
  input  logic [1023:0] rx_data,
  input  logic          rx_valid,
  input  logic          rx_flit_start,
  output logic [1023:0] tx_data,
  output logic          tx_valid,
  output logic          tx_flit_start,
  input  logic          csr_req,
  input  logic          csr_we,
  input  logic [15:0]   csr_addr,
  input  logic [31:0]   csr_wdata,
  output logic          csr_ack,
  output logic [31:0]   csr_rdata,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  logic          rst;
  logic          reg_rst;

  logic          inj_enable;
  logic          inj_run;
  logic          inj_start;
  logic          cfg_x8;
  logic          cfg_reversed;
  logic          bist_start;
  logic          clear_flit_count;
  logic          clear_inject_count;
  logic          clear_align_error_count;
  logic          mask_req;
  logic          program_req;
  logic          log_req;
  logic          mem_we;
  logic [2:0]    mem_bank;
  logic [1:0]    mem_word;
  logic [7:0]    mem_addr;
  logic [127:0]  mem_wdata;
  logic [31:0]   mask_csr_rdata;
  logic [31:0]   program_rdata;
  logic [31:0]   program_csr_rdata;
  logic [31:0]   log_rdata;
  logic [31:0]   log_csr_rdata;

  logic          bist_active;
  logic          bist_ce;
  logic          bist_we;
  logic [7:0]    bist_addr;
  logic          bist_data;
  logic          bist_busy;
  logic          bist_done;
  logic          bist_fail;
  logic [9:0]    bist_result;

  logic          program_end;
  logic          log_full;
  logic [31:0]   flit_count;
  logic [31:0]   inject_count;
  logic [31:0]   align_error_count;
  logic [8:0]    log_count;

  logic          beat_valid;
  logic          beat_start;
  logic          beat_x8;
  logic          beat_reversed;
  logic [1:0]    beat_index;
  logic [1:0]    beat_tag;
  logic          beat_in_flit;
  logic          truncate;
  logic [1:0]    flit_beats;
  logic          decide;
  logic [7:0]    flit_type;
  logic [1:0]    decision_tag;
  logic [15:0]   decision_sequence;
  logic          align_error;

  logic          decision_valid;
  logic          decision_inject;
  logic [1:0]    decision_mode;
  logic [6:0]    decision_mask;
  logic [6:0]    mask_index;

  logic [7:0]    stage_valid;
  logic          read_en;
  logic [7:0]    read_addr;
  logic          apply_data;
  logic          apply_crc;
  logic          apply_fec;
  logic          read_use;
  logic          read_half;
  logic [1:0]    read_mode;
  logic          patch_valid;
  logic [1:0]    patch_mode;
  logic [111:0]  patch_out;
  logic          egress_x8;
  logic          egress_reversed;
  logic          egress_odd_quarter;

  logic [1023:0] bank_rdata;
  logic [1023:0] stage0_lanes;
  logic [1023:0] ingress_beat;
  logic [1023:0] stage1_beat;
  logic [1023:0] stage2_beat;
  logic [1023:0] stage3_beat;
  logic [1023:0] stage4_beat;
  logic [1023:0] masked_beat;
  logic [1023:0] stage5_beat;
  logic [1023:0] stage6_beat;
  logic [1023:0] stage7_beat;
  logic [1023:0] patched_beat;
  logic [1023:0] egress_lanes;

  // resets
  einj_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  einj_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst       (reg_rst)
  );

  // the scan stitch connects the chains
  assign scan_out = '0;

  // register port
  einj_csr #(.XBAR_SOURCES(XBAR_SOURCES)) u_csr (
    .reg_clk                 (reg_clk),
    .reg_rst                 (reg_rst),
    .csr_req                 (csr_req),
    .csr_we                  (csr_we),
    .csr_addr                (csr_addr),
    .csr_wdata               (csr_wdata),
    .csr_ack                 (csr_ack),
    .csr_rdata               (csr_rdata),
    .core_clk                (core_clk),
    .core_rst                (rst),
    .inj_enable              (inj_enable),
    .inj_run                 (inj_run),
    .inj_start               (inj_start),
    .cfg_x8                  (cfg_x8),
    .cfg_reversed            (cfg_reversed),
    .bist_start              (bist_start),
    .bist_busy               (bist_busy),
    .bist_done               (bist_done),
    .bist_fail               (bist_fail),
    .bist_result             (bist_result),
    .program_end             (program_end),
    .log_full                (log_full),
    .flit_count              (flit_count),
    .inject_count            (inject_count),
    .align_error_count       (align_error_count),
    .log_count               (log_count),
    .clear_flit_count        (clear_flit_count),
    .clear_inject_count      (clear_inject_count),
    .clear_align_error_count (clear_align_error_count),
    .mask_req                (mask_req),
    .program_req             (program_req),
    .log_req                 (log_req),
    .mem_we                  (mem_we),
    .mem_bank                (mem_bank),
    .mem_word                (mem_word),
    .mem_addr                (mem_addr),
    .mem_wdata               (mem_wdata),
    .mask_rdata              (mask_csr_rdata),
    .program_rdata           (program_csr_rdata),
    .log_rdata               (log_csr_rdata)
  );

  // beat control and alignment
  einj_beat_control u_control (
    .clk                (core_clk),
    .rst                (rst),
    .rx_valid           (rx_valid),
    .rx_flit_start      (rx_flit_start),
    .beat_valid         (beat_valid),
    .beat_start         (beat_start),
    .beat_x8            (beat_x8),
    .beat_reversed      (beat_reversed),
    .beat_index         (beat_index),
    .beat_tag           (beat_tag),
    .beat_in_flit       (beat_in_flit),
    .truncate           (truncate),
    .flit_beats         (flit_beats),
    .inj_enable         (inj_enable),
    .decision_valid     (decision_valid),
    .decision_inject    (decision_inject),
    .decision_mode      (decision_mode),
    .decision_mask      (decision_mask),
    .decision_tag       (decision_tag),
    .mask_index         (mask_index),
    .stage_valid        (stage_valid),
    .read_en            (read_en),
    .read_addr          (read_addr),
    .apply_data         (apply_data),
    .apply_crc          (apply_crc),
    .apply_fec          (apply_fec),
    .read_use           (read_use),
    .read_half          (read_half),
    .read_mode          (read_mode),
    .patch_valid        (patch_valid),
    .patch_mode         (patch_mode),
    .egress_x8          (egress_x8),
    .egress_reversed    (egress_reversed),
    .egress_odd_quarter (egress_odd_quarter),
    .tx_valid           (tx_valid),
    .tx_flit_start      (tx_flit_start)
  );

  einj_flit_align u_align (
    .clk               (core_clk),
    .rst               (rst),
    .beat_valid        (beat_valid),
    .beat_start        (beat_start),
    .beat_lanes        (stage0_lanes),
    .link_x8           (cfg_x8),
    .link_reversed     (cfg_reversed),
    .beat_x8           (beat_x8),
    .beat_reversed     (beat_reversed),
    .beat_index        (beat_index),
    .beat_tag          (beat_tag),
    .beat_in_flit      (beat_in_flit),
    .truncate          (truncate),
    .flit_beats        (flit_beats),
    .decide            (decide),
    .flit_type         (flit_type),
    .decision_tag      (decision_tag),
    .decision_sequence (decision_sequence),
    .align_error       (align_error)
  );

  // scheduler, log and bist
  einj_sched u_sched (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .inj_enable      (inj_run),
    .inj_start       (inj_start),
    .decide          (decide),
    .flit_type       (flit_type),
    .decision_valid  (decision_valid),
    .decision_inject (decision_inject),
    .decision_mode   (decision_mode),
    .decision_mask   (decision_mask),
    .mask_index      (mask_index),
    .program_end     (program_end),
    .csr_req         (program_req),
    .csr_we          (mem_we),
    .csr_addr        (mem_addr),
    .csr_wdata       (mem_wdata[31:0]),
    .program_rdata   (program_rdata),
    .csr_rdata       (program_csr_rdata),
    .bist_active     (bist_active),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data)
  );

  einj_event_log u_event_log (
    .clk                     (core_clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .inj_start               (inj_start),
    .flit_done               (decide),
    .align_error             (align_error),
    .decision_valid          (decision_valid),
    .decision_inject         (decision_inject),
    .decision_mode           (decision_mode),
    .decision_mask           (decision_mask),
    .decision_sequence       (decision_sequence),
    .clear_flit_count        (clear_flit_count),
    .clear_inject_count      (clear_inject_count),
    .clear_align_error_count (clear_align_error_count),
    .flit_count              (flit_count),
    .inject_count            (inject_count),
    .align_error_count       (align_error_count),
    .log_count               (log_count),
    .log_full                (log_full),
    .csr_req                 (log_req),
    .csr_addr                (mem_addr),
    .log_rdata               (log_rdata),
    .csr_rdata               (log_csr_rdata),
    .bist_active             (bist_active),
    .bist_ce                 (bist_ce),
    .bist_we                 (bist_we),
    .bist_addr               (bist_addr),
    .bist_data               (bist_data)
  );

  einj_mbist u_mbist (
    .clk           (core_clk),
    .rst           (rst),
    .start         (bist_start),
    .active        (bist_active),
    .ce            (bist_ce),
    .we            (bist_we),
    .addr          (bist_addr),
    .data          (bist_data),
    .bank_rdata    (bank_rdata),
    .program_rdata (program_rdata),
    .log_rdata     (log_rdata),
    .busy          (bist_busy),
    .done          (bist_done),
    .fail          (bist_fail),
    .result        (bist_result)
  );

  // mask banks
  einj_mask_store u_mask_store (
    .clk         (core_clk),
    .rst         (rst),
    .read_en     (read_en),
    .read_addr   (read_addr),
    .bank_rdata  (bank_rdata),
    .csr_req     (mask_req),
    .csr_we      (mem_we),
    .csr_bank    (mem_bank),
    .csr_word    (mem_word),
    .csr_addr    (mem_addr),
    .csr_wdata   (mem_wdata),
    .csr_rdata   (mask_csr_rdata),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data)
  );

  // ingress: S0 at the pins, crossbar, S1 to S4
  einj_beat_stage #(.LANE_ORDER(1'b1)) u_stage0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (rx_valid),
    .d       (rx_data),
    .q       (stage0_lanes)
  );

  einj_rx_xbar #(.XBAR_SOURCES(XBAR_SOURCES)) u_rx_xbar (
    .lanes    (stage0_lanes),
    .x8       (beat_x8),
    .reversed (beat_reversed),
    .beat     (ingress_beat)
  );

  einj_beat_stage u_stage1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (stage_valid[0]),
    .d       (ingress_beat),
    .q       (stage1_beat)
  );

  einj_beat_stage u_stage2 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (stage_valid[1]),
    .d       (stage1_beat),
    .q       (stage2_beat)
  );

  einj_beat_stage u_stage3 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (stage_valid[2]),
    .d       (stage2_beat),
    .q       (stage3_beat)
  );

  einj_beat_stage u_stage4 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (stage_valid[3]),
    .d       (stage3_beat),
    .q       (stage4_beat)
  );

  // mask xor between S4 and S5
  einj_mask_xor u_mask_xor (
    .beat       (stage4_beat),
    .bank_data  (bank_rdata),
    .apply_data (apply_data),
    .apply_crc  (apply_crc),
    .apply_fec  (apply_fec),
    .result     (masked_beat)
  );

  einj_beat_stage u_stage5 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (stage_valid[4]),
    .d       (masked_beat),
    .q       (stage5_beat)
  );

  einj_beat_stage u_stage6 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (stage_valid[5]),
    .d       (stage5_beat),
    .q       (stage6_beat)
  );

  einj_beat_stage u_stage7 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (stage_valid[6]),
    .d       (stage6_beat),
    .q       (stage7_beat)
  );

  // check field deltas and patch
  einj_check_delta u_check_delta (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .read_use    (read_use),
    .read_half   (read_half),
    .read_mode   (read_mode),
    .read_data   (bank_rdata),
    .patch_valid (patch_valid),
    .patch_mode  (patch_mode),
    .patch_in    (stage7_beat[1023:912]),
    .patch_out   (patch_out)
  );

  assign patched_beat = {patch_out, stage7_beat[911:0]};

  // egress crossbar, S8 at the pins
  einj_tx_xbar #(.XBAR_SOURCES(XBAR_SOURCES)) u_tx_xbar (
    .beat        (patched_beat),
    .x8          (egress_x8),
    .reversed    (egress_reversed),
    .odd_quarter (egress_odd_quarter),
    .lanes       (egress_lanes)
  );

  einj_beat_stage #(.LANE_ORDER(1'b1)) u_stage8 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (stage_valid[7]),
    .d       (egress_lanes),
    .q       (tx_data)
  );

endmodule
