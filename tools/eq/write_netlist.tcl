# Netlist of a layout stage after which the flow writes none

read_db $::env(EQ_DATABASE)
write_verilog $::env(EQ_NETLIST)
