set core_period 833.333
set core_func_period 833.333
set reg_period 8000
source constraints/mode_func.sdc
