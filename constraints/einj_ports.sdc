set clock_ports [get_ports {core_clk reg_clk}]
set data_inputs [get_ports {core_rst_n reg_rst_n rx_* csr_req csr_we csr_addr[*] csr_wdata[*] scan_en test_mode scan_in[*]}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# phy receive and transmit
set rx_ports [get_ports {rx_data[*] rx_valid rx_flit_start}]
set tx_ports [get_ports {tx_data[*] tx_valid tx_flit_start}]
set_input_delay {*}$core_outside -max 355 $rx_ports
set_input_delay {*}$core_outside -min 0 $rx_ports
set_output_delay {*}$core_outside -max 355 $tx_ports
set_output_delay {*}$core_outside -min 0 $tx_ports

# register port
set csr_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$reg_outside -max 4000 $csr_inputs
set_input_delay {*}$reg_outside -min 0 $csr_inputs
set_output_delay {*}$reg_outside -max 4000 $csr_outputs
set_output_delay {*}$reg_outside -min 0 $csr_outputs

# scan chains
# chains 0 to 14 hold the core_clk registers and chain 15 the reg_clk registers, so each
# scan port is timed on the clock of its own chain
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max [expr {0.3 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$reg_outside -max [expr {0.3 * $reg_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max [expr {0.3 * $reg_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]
