patience = 3

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["$sdc_dir/einj_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$sdc_dir/einj_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["$sdc_dir/einj_mbist.sdc"]

# scan pins take 30% of the period of their chain's clock: 3 ns of the 10 ns shift clock in shift mode.
# in the other modes, where the chains stand still, each grade's configuration gives 30% of its core period.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# in shift mode the PHY and register pins keep their functional budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# the PHY and the register master sit next to the block
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after global placement and ordered along the clock tree"

# register crossing: a four-phase level handshake, each level received by two flops
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.ack_level_q", "u_csr.req_level_q"]
reason = "request and acknowledge levels of the four-phase handshake between reg_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_csr.req_addr_q", "u_csr.req_we_q", "u_csr.req_wdata_q"]
to = ["u_csr.access_addr_q", "u_csr.access_we_q", "u_csr.access_wdata_q"]
reason = "access loaded only while the request level is low and held while it is high, captured by the core two core_clk edges after it samples the rising request; when a register reset lowers the request, the core takes it at most three edges later, before the register side can load it again one reg_clk cycle on"

[[crossing]]
scheme = "qualified"
from = ["u_csr.ack_rdata_q"]
to = ["u_csr.csr_rdata_q"]
reason = "read data held from the acknowledge until the request falls, captured on the synchronized rising acknowledge; a core reset lowers the acknowledge early, but lasts at least 4 reg_clk cycles, so the register side has taken the data or kept its request before the core can write the data again"

# resets: asserted asynchronously, released through each domain's own two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1_q", "u_core_reset.stage2_q"]
reason = "core reset pin into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.stage1_q", "u_reg_reset.stage2_q"]
reason = "register reset pin into its synchronizer"

# shift mode times scan_en, so its capture paths are searched too: test mode passes each reset pin straight to
# the synchronous resets of its domain, and the tester moves the reset pins only with the shift clock at rest
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "reg_rst_n"]
reason = "test mode bypasses the reset synchronizers, and the tester changes the reset pins only while the shift clock is stopped"
