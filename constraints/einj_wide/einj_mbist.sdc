set sram_macros {fakeram7_256x256 fakeram7_256x32}
set core_period 888.889
set core_func_period 888.889
set reg_period 8000
source constraints/mode_mbist.sdc
