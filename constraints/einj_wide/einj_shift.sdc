set sram_macros {fakeram7_256x256 fakeram7_256x32}
# the chip drives both clock ports from its 100 MHz shift clock
set core_period 10000
set reg_period 10000
# the reset pins keep their functional bound (constraints/einj_resets.sdc)
set core_func_period 888.889
source constraints/mode_shift.sdc
