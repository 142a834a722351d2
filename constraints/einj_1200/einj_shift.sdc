# the chip drives both clock ports from its 100 MHz shift clock
set core_period 10000
set reg_period 10000
# the reset pins keep their functional bound (constraints/einj_resets.sdc)
set core_func_period 833.333
source constraints/mode_shift.sdc
