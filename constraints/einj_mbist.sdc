set core_period 888.889
set core_func_period 888.889
set reg_period 8000
source constraints/mode_mbist.sdc
