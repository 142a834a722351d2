{
  "top": "einj",
  "files": [
    "build/release14/src/rtl/einj_code_pkg.sv",
    "build/release14/src/rtl/einj_clock_gate.sv",
    "build/release14/src/rtl/einj_sync.sv",
    "build/release14/src/rtl/einj_reset_sync.sv",
    "build/release14/src/rtl/einj_sram_256x128.sv",
    "build/release14/src/rtl/einj_sram_256x32.sv",
    "build/release14/src/rtl/einj_check_delta.sv",
    "build/release14/src/rtl/einj_rx_xbar.sv",
    "build/release14/src/rtl/einj_tx_xbar.sv",
    "build/release14/src/rtl/einj_flit_align.sv",
    "build/release14/src/rtl/einj_mask_store.sv",
    "build/release14/src/rtl/einj_mask_xor.sv",
    "build/release14/src/rtl/einj_beat_control.sv",
    "build/release14/src/rtl/einj_beat_stage.sv",
    "build/release14/src/rtl/einj_sched.sv",
    "build/release14/src/rtl/einj_event_log.sv",
    "build/release14/src/rtl/einj_csr.sv",
    "build/release14/src/rtl/einj_mbist.sv",
    "build/release14/src/rtl/einj.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "reg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "einj_tb",
    "files": [
      "build/release14/src/tb/einj_model.sv",
      "build/release14/src/tb/einj_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=program",
      "+test=lanes",
      "+test=link_change",
      "+test=alignment",
      "+test=bist",
      "+test=bist_fault +bist_result=140 +sram_coupling=g_bank[6]:126:129:100:0 +sram_stuck=u_sched:255:31:0",
      "+test=registers",
      "+test=resets",
      "+test=reset_timing",
      "+test=log_stop"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/einj_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/einj_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gbyte_per_s",
    "claimed": 144.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
