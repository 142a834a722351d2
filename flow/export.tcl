read_db $::env(DESIGN_DB)
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)
