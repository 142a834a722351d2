d546fd626a2330fb83f3cb4e2461296b164c431aa6c8e0f7c94540303bb41525  rtl/einj.sv
6add003c4446fe5fe2e273fc6a082decfacf19ddf3d1d26a1c5be5e1631d0460  rtl/einj_beat_control.sv
aa4165772cb81da7dcf4f0bf0b838c52775d33668cda7721e61b9ecb15ccf306  rtl/einj_beat_stage.sv
172218a887623bf2cd5e29e7a23e02323c1471def73fd011007fa01c66b0e28f  rtl/einj_check_delta.sv
79b4b884d404e956ae77ea88f0849a1d511e9d4ab21c2781c22e19b476329b4d  rtl/einj_clock_gate.sv
001434dcd7f50f231e7ea8bb234ef72e7e9d7585659529f133606bd9d5e8b635  rtl/einj_code_pkg.sv
1c6a0557d0b46612b8f950b4f3ae318b2144a3450336ce3ae80e4aec2eadaca3  rtl/einj_csr.sv
930062c071d7d75cfb91a9eb31460200bba15dd956f072f41a1a24141e75db23  rtl/einj_event_log.sv
50107001e7fc78a04d329c2f0862fd4084f8ab792a8c27f2347fa9f45798c414  rtl/einj_flit_align.sv
5183246e579984d8455da5a2d2a39a9dd698cba5aaddec2852c3d2ea19d1f177  rtl/einj_mask_store.sv
67f5b924ed03ac1fff826575a937d1c3d5eea1ee73c8c0230ab926af4d3d6cb1  rtl/einj_mask_xor.sv
769e291d323d73e0c8c3a1058a4ca05ca8bb9af87b79d89073e0cdef1bab63a0  rtl/einj_mbist.sv
1a8ff667a4c327e04a9efeea6e22755c6525997711f1cfa61808b9d779071dcc  rtl/einj_reset_sync.sv
f2da5151303e42b1e9c85d24dedf373d6222a2b09981c414dce2cea20c999649  rtl/einj_rx_xbar.sv
84a2897c1a41d52ad8f1a5317be197df1324777ea9b6325a7d8420fdb3b8f86f  rtl/einj_sched.sv
6784acf49f4f89af881278f14815ace502cef33a8d3dd83cd80efa7d843dfa98  rtl/einj_sram_256x128.sv
53905c23a12d88fc3caabd14fcc92c9cdca8c97ee8e44e0be5eeba1e879f186c  rtl/einj_sram_256x32.sv
aaff0229cc75778db5932d2fdcb4ddc0c4d29fbb168f92b5aa5cbd3c629ae9a4  rtl/einj_sync.sv
c39270696109dbecff1204857357bf2736686bc35bdc9147710a544d570f7b9c  rtl/einj_tx_xbar.sv
083a3cbae0932aaf482e54fbb73a16f8e93ffdaeaebb7a95b01963def86455bf  tb/einj_model.sv
b8e1aef1b7de3575025e594ba6c089dbf00d3d764444d185273186e461652cf8  tb/einj_tb.sv
