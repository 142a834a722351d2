# nets of the base layout that the LOG_STOP patch reads, as functions of registers and ports
search u_csr.inj_enable_q/D
search u_csr.ack_rdata_q[0]/D
search u_csr.ack_rdata_q[1]/D

# an accepted INJ_CTRL write: decode state, a write to address 0x0001, not an ENABLE refused by BIST
accept = !{u_csr.core_state_q[2]} & !{u_csr.core_state_q[1]} & {u_csr.core_state_q[0]} & {u_csr.access_we_q} & !{u_csr.access_addr_q[15]} & !{u_csr.access_addr_q[14]} & !{u_csr.access_addr_q[13]} & !{u_csr.access_addr_q[12]} & !{u_csr.access_addr_q[11]} & !{u_csr.access_addr_q[10]} & !{u_csr.access_addr_q[9]} & !{u_csr.access_addr_q[8]} & !{u_csr.access_addr_q[7]} & !{u_csr.access_addr_q[6]} & !{u_csr.access_addr_q[5]} & !{u_csr.access_addr_q[4]} & !{u_csr.access_addr_q[3]} & !{u_csr.access_addr_q[2]} & !{u_csr.access_addr_q[1]} & {u_csr.access_addr_q[0]} & !({u_csr.access_wdata_q[0]} & {u_mbist.busy})

# the core reset as the register block sees it, with scan taking it from the pin
reset_n = !(({test_mode} & !{core_rst_n}) | (!{test_mode} & {u_core_reset.timed_q}))

# read decode
decode = !{u_csr.core_state_q[2]} & !{u_csr.core_state_q[1]} & {u_csr.core_state_q[0]}
register_page = !{u_csr.access_addr_q[15]} & !{u_csr.access_addr_q[14]} & !{u_csr.access_addr_q[13]} & !{u_csr.access_addr_q[12]} & !{u_csr.access_addr_q[11]} & !{u_csr.access_addr_q[10]} & !{u_csr.access_addr_q[9]} & !{u_csr.access_addr_q[8]} & !{u_csr.access_addr_q[7]} & !{u_csr.access_addr_q[6]} & !{u_csr.access_addr_q[5]} & !{u_csr.access_addr_q[4]}
address_low = !{u_csr.access_addr_q[1]} & {u_csr.access_addr_q[0]}
